#!/usr/bin/env python3
# usage: reset_xcheck.py NETLIST WORK_DIR

import os
import subprocess
import sys
import time

# no compiled copy of the shared module is left in the checkout
sys.dont_write_bytecode = True
from scan_flush import MACRO_MODELS, compile_and_run, write_cell_models  # noqa: E402

# the specification's minimum reset length, in cycles of clk
RESET_CYCLES = 8
CHECK_CYCLES = 64
# the descriptor queue's entries, each returned as one credit after reset
CREDITS = 32


def fail(message):
    print("RESET XCHECK FAIL " + message)
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail("usage: reset_xcheck.py NETLIST WORK_DIR")
    netlist_path, work = (os.path.abspath(path) for path in sys.argv[1:])
    if not os.path.isfile(netlist_path):
        fail("%s is missing" % netlist_path)
    os.makedirs(work, exist_ok=True)
    root = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
    started = time.time()

    try:
        cells = write_cell_models(netlist_path, work)
        sources = [cells] + [os.path.join(root, "rtl/macro_models", model) for model in MACRO_MODELS]
        sources += [netlist_path, os.path.join(root, "tb/gate/reset_xcheck_tb.v")]
        output = compile_and_run(work, "reset_xcheck_tb", sources,
                                 {"RESET_CYCLES": RESET_CYCLES, "CHECK_CYCLES": CHECK_CYCLES}, [], 900)
    except (OSError, ValueError, RuntimeError, subprocess.TimeoutExpired) as error:
        fail(str(error))

    verdict = None
    credits = None
    first_fault = None
    for line in output:
        words = line.split()
        if words[:2] == ["xcheck", "done"]:
            verdict = words[2].rstrip(",")
            credits = int(words[-3])
            print(line)
        elif words[:1] in (["unknown"], ["asserted"]):
            first_fault = first_fault or line
            print(line)
        elif words[:1] == ["data"]:
            print(line)
        elif "$finish called" not in line:
            print(line)
            fail("unexpected simulator output")
    print("compile and simulation took %.0f s" % (time.time() - started))
    if verdict is None:
        fail("the simulation did not finish")
    if verdict != "pass" or first_fault:
        fail(first_fault or "without a reported output")
    # a unit that stays silent after reset would pass the check trivially
    if credits != CREDITS:
        fail("the unit returned %d credits after reset, not %d" % (credits, CREDITS))
    print("RESET XCHECK PASS")


if __name__ == "__main__":
    main()
