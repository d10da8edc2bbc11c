#!/usr/bin/env python3
# usage: power_activity.py NETLIST WORK_DIR

import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time

# no compiled copy of the shared module is left in the checkout
sys.dont_write_bytecode = True
from scan_flush import MACRO_MODELS, write_cell_models  # noqa: E402

SCOPE = "gcu_power_tb/bench/dut"

# The first run prints the window, so the VCD comes from a second run of the same binary, which
# starts the dump at the window's first edge and stops at its last. Verilator ignores $dumpoff.
WRAPPER = """`timescale 1ns/1ps
module gcu_power_tb;
  %s bench ();
  real from_ns;
  real to_ns;
  string vcd;
  initial
    if ($value$plusargs("power_from_ns=%%f", from_ns) && $value$plusargs("power_to_ns=%%f", to_ns) &&
        $value$plusargs("power_vcd=%%s", vcd)) begin
      #(from_ns);
      $dumpfile(vcd);
      $dumpvars(0, bench.dut);
      #(to_ns - from_ns);
      $dumpflush;
      $finish;
    end
endmodule
"""

TRACE_CONFIG = """`verilator_config
tracing_off -scope "gcu_power_tb.*"
tracing_on -scope "gcu_power_tb.bench.dut.*"
"""

TIME_UNITS = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}


def fail(message):
    print("FAIL power: " + message)
    sys.exit(1)


def workload_run(root):
    design = json.load(open(os.path.join(root, "design.json")))
    bench = design["bench"]
    runs = [entry for entry in bench["plusargs"] if "+test=workload" in entry.split()]
    if len(runs) != 1:
        raise ValueError("design.json names %d workload runs, not one" % len(runs))
    plusargs = runs[0].split() + ["+period_ns=%g" % design["clocks"][0]["period_ns"]]
    files = [os.path.join(root, name) for name in bench["files"]]
    return bench["top"], files, bench.get("timescale", "1ns/1ps"), plusargs


# Verilator leaves out names that begin with an underscore unless told, and most cells of a
# synthesized netlist have such names.
def build(work, sources, timescale, jobs):
    binary = os.path.join(work, "obj_dir", "power_sim")
    command = ["verilator", "--binary", "--timing", "--trace", "--trace-underscore",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "gcu_power_tb",
               "--timescale", timescale, "-j", str(jobs), "--build-jobs", str(jobs),
               "--Mdir", os.path.join(work, "obj_dir"), "-o", "power_sim"] + sources
    digest = hashlib.sha256(" ".join(command).encode())
    for path in sources:
        digest.update(open(path, "rb").read())
    stamp = os.path.join(work, "obj_dir", "sources.sha256")
    if os.path.exists(binary) and os.path.exists(stamp) and open(stamp).read() == digest.hexdigest():
        return binary, False
    with open(os.path.join(work, "build.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=7200)
    if result.returncode != 0 or not os.path.exists(binary):
        raise RuntimeError("verilator failed, see %s" % log.name)

    # the generated sources and objects take about 2 GB, and only the binary runs again
    for name in os.listdir(os.path.dirname(binary)):
        path = os.path.join(os.path.dirname(binary), name)
        if os.path.isdir(path):
            shutil.rmtree(path)
        elif path != binary:
            os.remove(path)
    with open(stamp, "w") as out:
        out.write(digest.hexdigest())
    return binary, True


def run(binary, root, plusargs, log_path):
    with open(log_path, "w") as log:
        result = subprocess.run([binary] + plusargs, cwd=root, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=3600)
        log.write(result.stdout)
    if result.returncode != 0:
        raise RuntimeError("the simulation exited with %d, see %s" % (result.returncode, log_path))
    return result.stdout.splitlines()


def vcd_span(path):
    unit = None
    first = None
    with open(path) as vcd:
        header = ""
        for line in vcd:
            if unit is None:
                header += line
                found = re.search(r"\$timescale\s+(\d+)\s*(\w+)\s+\$end", header)
                if found:
                    unit = int(found.group(1)) * TIME_UNITS[found.group(2)]
            if line.startswith("#"):
                first = int(line[1:])
                break
        vcd.seek(0, os.SEEK_END)
        vcd.seek(max(0, vcd.tell() - 65536))
        stamps = [line for line in vcd.read().splitlines() if line.startswith("#")]
    if unit is None or first is None or not stamps:
        raise ValueError("%s has no timescale or no time stamps" % path)
    return first * unit, int(stamps[-1][1:]) * unit


def main():
    if len(sys.argv) != 3:
        fail("usage: power_activity.py NETLIST WORK_DIR")
    netlist_path, work = (os.path.abspath(path) for path in sys.argv[1:])
    if not os.path.isfile(netlist_path):
        fail("%s is missing" % netlist_path)
    os.makedirs(work, exist_ok=True)
    root = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
    vcd = os.path.join(work, "workload.vcd")
    activity = os.path.join(work, "activity.txt")
    for stale in (vcd, activity):
        if os.path.exists(stale):
            os.remove(stale)

    # build
    started = time.time()
    try:
        top, bench_files, timescale, plusargs = workload_run(root)
        wrapper = os.path.join(work, "gcu_power_tb.sv")
        with open(wrapper, "w") as out:
            out.write(WRAPPER % top)
        trace_config = os.path.join(work, "trace.vlt")
        with open(trace_config, "w") as out:
            out.write(TRACE_CONFIG)
        sources = [trace_config, write_cell_models(netlist_path, work)]
        sources += [os.path.join(root, "rtl/macro_models", model) for model in MACRO_MODELS]
        sources += [netlist_path] + bench_files + [wrapper]
        binary, built = build(work, sources, timescale, int(os.environ.get("THREADS", "4")))
    except (OSError, KeyError, ValueError, RuntimeError, subprocess.TimeoutExpired) as error:
        fail(str(error))
    print("activity: %s in %.0f s" % ("built the simulation" if built else "simulation up to date",
                                      time.time() - started))

    # window
    started = time.time()
    try:
        output = run(binary, root, plusargs, os.path.join(work, "workload.log"))
    except (OSError, RuntimeError, subprocess.TimeoutExpired) as error:
        fail(str(error))
    figures = {}
    for line in output:
        words = line.split()
        if words[:1] == ["FIGURE"] and len(words) == 3:
            figures[words[1]] = words[2]
    if "BENCH PASS" not in output or any(line.startswith("BENCH FAIL") for line in output):
        fail("the workload run did not pass, see %s" % os.path.join(work, "workload.log"))
    try:
        window = float(figures["workload_from_ns"]), float(figures["workload_to_ns"])
    except (KeyError, ValueError):
        fail("the workload run printed no window, see %s" % os.path.join(work, "workload.log"))
    if not 0 < window[0] < window[1]:
        fail("the window from %g to %g ns is empty" % window)
    print("activity: %s passed in %.0f s, window %g to %g ns of %s cycles" % (
        " ".join(plusargs), time.time() - started, window[0], window[1], figures.get("cycles", "?")))

    # dump
    started = time.time()
    try:
        run(binary, root, plusargs + ["+power_from_ns=%g" % window[0], "+power_to_ns=%g" % window[1],
                                      "+power_vcd=" + vcd], os.path.join(work, "dump.log"))
        span = vcd_span(vcd)
    except (OSError, ValueError, RuntimeError, subprocess.TimeoutExpired) as error:
        fail(str(error))
    if abs(span[0] - window[0]) > 1e-6 or abs(span[1] - window[1]) > 1e-6:
        fail("%s spans %g to %g ns, not the window" % (vcd, span[0], span[1]))
    with open(activity, "w") as out:
        out.write("vcd %s\nscope %s\nfrom_ns %g\nto_ns %g\n" % (vcd, SCOPE, window[0], window[1]))
    print("activity: %s, %.0f MB, in %.0f s" % (vcd, os.path.getsize(vcd) / 1e6, time.time() - started))


if __name__ == "__main__":
    main()
