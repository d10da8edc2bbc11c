"""Two made-up drc draws on a die of 3 x 2 windows for scripts/drc_windows.py, which must refuse
them: the first draw passed and read windows (0,0) and (2,1), the second read (1,0) but its drc
failed, and windows (2,0), (0,1) and (1,1) are read by neither.

usage: $PYTHON_EXE tests/cases/drc_windows_bad.py FOLDER
writes FOLDER/die.gds and the run folders FOLDER/a and FOLDER/b; then
       $PYTHON_EXE scripts/drc_windows.py FOLDER/die.gds FOLDER/a FOLDER/b
"""
import hashlib
import json
import os
import sys

import klayout.db as db

DIE = (0.0, 0.0, 29.2, 19.8)   # 3 columns and 2 rows of 9.733 x 9.9 um


def write(path, windows):
    """A flat layout with the die's boundary and, for each window (column, row), boxes on a few
    layers over it and a little beyond, inside the die, as the command's window files hold."""
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("gcu")
    top.shapes(layout.layer(235, 0)).insert(db.DBox(*DIE))
    cw, ch = DIE[2] / 3, DIE[3] / 2
    for c, r in windows:
        x0, y0 = c * cw, r * ch
        for layer, grow in ((19, 0.6), (21, 0.5), (25, 0.4), (2, 1.5)):
            box = db.DBox(x0 - grow, y0 - grow, x0 + cw + grow, y0 + ch + grow) & db.DBox(*DIE)
            top.shapes(layout.layer(layer, 0)).insert(box)
    layout.write(path)


def run(folder, gds, status, windows):
    os.makedirs(os.path.join(folder, "drc"), exist_ok=True)
    for i, w in enumerate(windows):
        write(os.path.join(folder, "drc", "window%d.gds" % i), [w])
    with open(gds, "rb") as f:
        digest = hashlib.sha256(f.read()).hexdigest()
    report = {"verdict": "PARTIAL", "inputs": {gds: digest},
              "checks": {"drc": {"status": status, "notes": [
                  "the deck ran on %d of the die's 6 windows; --seed draws others" % len(windows)]}}}
    with open(os.path.join(folder, "report.json"), "w") as f:
        json.dump(report, f, indent=1)


out = sys.argv[1]
os.makedirs(out, exist_ok=True)
die = os.path.join(out, "die.gds")
write(die, [(c, r) for c in range(3) for r in range(2)])
run(os.path.join(out, "a"), die, "pass", [(0, 0), (2, 1)])
run(os.path.join(out, "b"), die, "fail", [(1, 0)])
