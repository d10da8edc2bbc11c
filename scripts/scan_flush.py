#!/usr/bin/env python3
# usage: scan_flush.py NETLIST SCAN_CHAINS WORK_DIR

import os
import re
import subprocess
import sys
import time

CHAINS = 32
CHECKED_CYCLES = 128
KIT_MODELS = [
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
]
MACRO_MODELS = ["fakeregfile_32x46.v", "fakeregfile_64x64.v", "fakeregfile_128x64.v"]
BUFFER = re.compile(r"(BUF|HB|CKBUF)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"(INV|CKINV)\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"SDF[HL]x\d_ASAP7_75t_\w+$")
FLOP = re.compile(r"(DFF|SDF|DHL|DLL)\w*_ASAP7_75t_\w+$")

ICG_MODEL = """
`timescale 1ns/10ps
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch <= ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"""

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|[^\s]")


class Netlist:
    def __init__(self):
        self.ports = {}
        self.instances = {}
        self.assigns = []


def fail(message):
    print("SCAN FLUSH FAIL " + message)
    sys.exit(1)


def read_netlist(path, top="gcu"):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    netlist = Netlist()
    position = 0
    found = False

    def net_reference(start):
        # a net, a bit of a bus, a constant, or a concatenation kept as text
        if tokens[start] == "{":
            end = tokens.index("}", start)
            return " ".join(tokens[start:end + 1]), end + 1
        name = tokens[start]
        start += 1
        if start < len(tokens) and tokens[start] == "[":
            end = tokens.index("]", start)
            name += "".join(tokens[start:end + 1])
            start = end + 1
        return name, start

    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            if tokens[position + 1] != top:
                position = tokens.index("endmodule", position) + 1
                continue
            found = True
            position = tokens.index(";", position) + 1
        elif token == "endmodule":
            position += 1
        elif token in ("input", "output", "inout", "wire", "reg", "tri"):
            end = tokens.index(";", position)
            declaration = tokens[position + 1:end]
            width = None
            if declaration and declaration[0] == "[":
                width = (int(declaration[1]), int(declaration[3]))
                declaration = declaration[5:]
            if token in ("input", "output", "inout"):
                for name in declaration:
                    if name != ",":
                        netlist.ports[name] = (token, width)
            position = end + 1
        elif token == "assign":
            target, position = net_reference(position + 1)
            if tokens[position] != "=":
                raise ValueError("unexpected assign near %s" % target)
            source, position = net_reference(position + 1)
            if tokens[position] != ";":
                raise ValueError("unexpected assign near %s" % target)
            netlist.assigns.append((target, source))
            position += 1
        else:
            cell = token
            position += 1
            if tokens[position] == "#":
                depth = 0
                position += 1
                while True:
                    depth += {"(": 1, ")": -1}.get(tokens[position], 0)
                    position += 1
                    if depth == 0:
                        break
            name = tokens[position]
            if tokens[position + 1] != "(":
                raise ValueError("cannot parse the statement at %s %s" % (cell, name))
            position += 2
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                if tokens[position] != ".":
                    raise ValueError("instance %s uses ordered connections" % name)
                pin = tokens[position + 1]
                position += 3
                if tokens[position] == ")":
                    pins[pin] = None
                else:
                    pins[pin], position = net_reference(position)
                position += 1
            if tokens[position + 1] != ";":
                raise ValueError("cannot parse the end of instance %s" % name)
            netlist.instances[name] = (cell, pins)
            position += 2
    if not found:
        raise ValueError("no module %s in %s" % (top, path))
    return netlist


def port_bits(netlist, name):
    direction, width = netlist.ports[name]
    if width is None:
        return [name]
    low, high = min(width), max(width)
    return ["%s[%d]" % (name, bit) for bit in range(low, high + 1)]


# Each link runs from a net through buffers and inverters to exactly one scan input or scan_out
# pin. Functional loads of a flop output, output ports included, are passed over.
def trace_chains(netlist):
    loads = {}
    scan_inputs = {}
    for name, (cell, pins) in netlist.instances.items():
        if BUFFER.match(cell) or INVERTER.match(cell):
            loads.setdefault(pins.get("A"), []).append((pins.get("Y"), 1 if INVERTER.match(cell) else 0))
        elif SCAN_FLOP.match(cell):
            scan_inputs.setdefault(pins.get("SI"), []).append(name)
    for target, source in netlist.assigns:
        loads.setdefault(source, []).append((target, 0))
    scan_outputs = {bit: index for index, bit in enumerate(port_bits(netlist, "scan_out"))}

    def reach(net):
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, parity = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for flop in scan_inputs.get(net, []):
                found.append(("flop", flop, parity))
            if net in scan_outputs:
                found.append(("port", scan_outputs[net], parity))
            for output, inversion in loads.get(net, []):
                pending.append((output, parity ^ inversion))
        return found

    chains = []
    on_chain = set()
    problems = []
    for index, start in enumerate(port_bits(netlist, "scan_in")):
        members = []
        inversions = 0
        net = start
        while True:
            found = reach(net)
            if len(found) != 1:
                what = ", ".join(plain(str(item[1])) for item in found) or "nothing"
                after = plain(members[-1]) if members else start
                problems.append("chain %d: the output of %s reaches %s, not one scan input or scan_out"
                                % (index, after, what))
                break
            kind, target, parity = found[0]
            inversions += parity
            if kind == "port":
                if target != index:
                    problems.append("chain %d ends at scan_out[%d]" % (index, target))
                break
            if target in on_chain:
                problems.append("chain %d enters %s a second time" % (index, plain(target)))
                break
            on_chain.add(target)
            members.append(target)
            inversions += 1
            net = netlist.instances[target][1].get("QN")
        chains.append((members, inversions % 2))
    flops = [name for name, (cell, pins) in netlist.instances.items() if FLOP.match(cell)]
    for name in sorted(set(flops) - on_chain)[:10]:
        problems.append("%s (%s) is on no chain" % (plain(name), netlist.instances[name][0]))
    if len(set(flops) - on_chain) > 10:
        problems.append("%d flops in all are on no chain" % len(set(flops) - on_chain))
    return chains, problems


def read_stitch_record(path):
    chains = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "chain":
            chains.append([])
        elif not words[0].startswith("scan_"):
            chains[-1].append(words[0])
    return chains


def plain(name):
    return name.replace("\\", "")


def delayed_inputs(declaration):
    indent, names = declaration.groups()
    lines = [declaration.group(0)]
    for name in names.split(", "):
        if not name.endswith("__bar"):
            lines.append("%sassign %s = %s;" % (indent, name, name[len("delayed_"):]))
    return "\n".join(lines)


# The kit's models are named for RVT. Each threshold voltage in the netlist gets a renamed copy.
# The flop and latch outputs get 100 ps, because in a zero-delay model a flop behind more clock
# buffers than its neighbour would capture the neighbour's new value.
def write_cell_models(netlist_path, work):
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
    suffixes = set(re.findall(r"_ASAP7_75t_([A-Z]+)\b", open(netlist_path).read())) | {"R"}
    library = ""
    for model in KIT_MODELS:
        path = os.path.join(kit, model)
        if not os.path.exists(path):
            raise FileNotFoundError(path)
        library += open(path).read() + "\n"
    if not re.search(r"module ICGx1_ASAP7_75t_R\b", library):
        library += ICG_MODEL

    # Icarus Verilog 12 leaves the delayed inputs of a timing check undriven when timing checks are
    # off, and every flop then stays unknown. The specify blocks are dropped and the delayed inputs
    # are driven from the pins.
    library = re.sub(r"\bspecify\b.*?\bendspecify\b", "", library, flags=re.S)
    library = re.sub(r"^(\s*)wire ((?:delayed_\w+, )*delayed_\w+);$", delayed_inputs, library, flags=re.M)
    library, delayed = re.subn(r"\bbuf \((QN?), (int_fwire_IQN?)\);", r"buf #0.1 (\1, \2);", library)
    scan_flop = re.search(r"module SDFHx1_ASAP7_75t_R\b.*?endmodule", library, flags=re.S)
    if delayed < 20 or not scan_flop or "#0.1" not in scan_flop.group(0) or \
            "assign delayed_SI = SI;" not in scan_flop.group(0):
        raise ValueError("the kit's flop models no longer match the patterns that are rewritten here")
    path = os.path.join(work, "cells.v")
    with open(path, "w") as out:
        for suffix in sorted(suffixes):
            out.write(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + suffix, library))
    return path


def compile_and_run(work, name, sources, parameters, plusargs, timeout):
    binary = os.path.join(work, name + ".vvp")
    command = ["iverilog", "-g2012", "-o", binary, "-s", name]
    command += ["-P%s.%s=%s" % (name, key, value) for key, value in parameters.items()]
    with open(os.path.join(work, name + "_compile.log"), "w") as log:
        result = subprocess.run(command + sources, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    if result.returncode != 0:
        raise RuntimeError("iverilog failed, see %s" % log.name)
    with open(os.path.join(work, name + ".log"), "w") as log:
        result = subprocess.run(["vvp", "-n", binary] + plusargs, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=timeout)
        log.write(result.stdout)
    if result.returncode != 0:
        raise RuntimeError("vvp exited with %d, see %s" % (result.returncode, log.name))
    return result.stdout.splitlines()


def main():
    if len(sys.argv) != 4:
        fail("usage: scan_flush.py NETLIST SCAN_CHAINS WORK_DIR")
    netlist_path, record_path, work = (os.path.abspath(path) for path in sys.argv[1:])
    for path in (netlist_path, record_path):
        if not os.path.isfile(path):
            fail("%s is missing" % path)
    os.makedirs(work, exist_ok=True)
    root = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
    started = time.time()

    # trace
    try:
        netlist = read_netlist(netlist_path)
    except (ValueError, IndexError) as error:
        fail("cannot read %s: %s" % (netlist_path, error))
    for port in ("scan_in", "scan_out", "scan_en"):
        if port not in netlist.ports:
            fail("the netlist has no port %s" % port)
    chains, problems = trace_chains(netlist)
    record = read_stitch_record(record_path)
    if len(record) != CHAINS:
        problems.append("%s holds %d chains, not %d" % (record_path, len(record), CHAINS))
    for index, (members, inversions) in enumerate(chains):
        if index < len(record) and [plain(name) for name in members] != [plain(name) for name in record[index]]:
            problems.append("chain %d: the netlist holds %d flops, the stitch record %d, or their order differs"
                            % (index, len(members), len(record[index])))
    if len(chains) != CHAINS:
        problems.append("the netlist has %d scan inputs, not %d" % (len(chains), CHAINS))
    for problem in problems:
        print(problem)
    if problems:
        fail("%d faults in the chain structure" % len(problems))
    lengths = [len(members) for members, inversions in chains]
    print("traced %d chains of %d to %d flops in %.0f s" % (CHAINS, min(lengths), max(lengths),
                                                          time.time() - started))

    # shift
    table = os.path.join(work, "chains.hex")
    with open(table, "w") as out:
        for members, inversions in chains:
            out.write("%08x\n" % (len(members) * 2 + inversions))
    try:
        cells = write_cell_models(netlist_path, work)
        sources = [cells] + [os.path.join(root, "rtl/macro_models", model) for model in MACRO_MODELS]
        sources += [netlist_path, os.path.join(root, "tb/gate/scan_flush_tb.v")]
        output = compile_and_run(work, "scan_flush_tb", sources,
                                 {"CYCLES": max(lengths) + CHECKED_CYCLES}, ["+chains=" + table], 1800)
    except (OSError, ValueError, RuntimeError, subprocess.TimeoutExpired) as error:
        fail(str(error))

    # verdict
    results = {}
    finished = False
    for line in output:
        words = line.split()
        if words[:1] == ["chain"] and len(words) == 10:
            results[int(words[1])] = words
        elif words[:2] == ["flush", "done"]:
            finished = True
        elif "$finish called" not in line:
            print(line)
            fail("unexpected simulator output")
    if not finished or sorted(results) != list(range(CHAINS)):
        fail("the simulation reported %d of %d chains" % (len(results), CHAINS))
    failed = 0
    for index in range(CHAINS):
        words = results[index]
        members, inversions = chains[index]
        errors = int(words[5])
        if int(words[3]) != len(members):
            fail("chain %d: the testbench saw %s flops" % (index, words[3]))
        status = "ok" if errors == 0 else "FAIL %d bits wrong, first at cycle %s, known from cycle %s" % (
            errors, words[7], words[9])
        checked = max(lengths) + CHECKED_CYCLES - len(members) + 1
        print("chain %2d %4d flops %s %d bits checked %s" % (
            index, len(members), "inverting    " if inversions else "non-inverting", checked, status))
        failed += errors != 0
    print("trace and simulation took %.0f s" % (time.time() - started))
    if failed:
        fail("%d of %d chains" % (failed, CHAINS))
    print("SCAN FLUSH PASS %d chains, %d flops" % (CHAINS, sum(lengths)))


if __name__ == "__main__":
    main()
