"""usage: drc_windows.py GDS RUN_FOLDER...
       drc_windows.py --fresh RUN_FOLDER
"""

import glob
import hashlib
import json
import math
import os
import re
import sys

import klayout.db as db

WIDE_UM = 25.0
DIGITS = "0123456789abcdefghijklmnopqrstuvwxyz"


def sha256(path):
    h = hashlib.sha256()
    with open(path, "rb") as f:
        for block in iter(lambda: f.read(1 << 20), b""):
            h.update(block)
    return h.hexdigest()


# each layer's bounding box, long wires and the die boundary left out, votes for the window of the
# grid that it overlaps most
def place(path, die, nx, ny):
    ly = db.Layout()
    ly.read(path)
    top = ly.top_cell()
    cw, ch = die.width() / nx, die.height() / ny
    votes = {}
    for li in ly.layer_indexes():
        b = top.dbbox_per_layer(li)
        if b.empty() or b.width() > WIDE_UM or b.height() > WIDE_UM:
            continue
        overlap = {}
        for c in range(max(0, int(b.left // cw)), min(nx, int(b.right // cw) + 1)):
            for r in range(max(0, int(b.bottom // ch)), min(ny, int(b.top // ch) + 1)):
                w = db.DBox(die.left + c * cw, die.bottom + r * ch,
                            die.left + (c + 1) * cw, die.bottom + (r + 1) * ch)
                o = w & b
                if not o.empty():
                    overlap[(c, r)] = o.area()
        if overlap:
            best = max(overlap.values())
            top_cells = [w for w, a in overlap.items() if a == best]
            if len(top_cells) == 1:
                votes[top_cells[0]] = votes.get(top_cells[0], 0) + 1
    if not votes:
        return None, "no layer smaller than %g um" % WIDE_UM
    ranked = sorted(votes.items(), key=lambda kv: -kv[1])
    if len(ranked) > 1 and ranked[1][1] > 0.5 * ranked[0][1]:
        return None, "ambiguous: %s %d layers, %s %d layers" % (ranked[0][0], ranked[0][1],
                                                                ranked[1][0], ranked[1][1])
    return ranked[0][0], None


# a draw is up to date while every file that its report read is unchanged
def fresh(folder):
    rep = os.path.join(folder, "report.json")
    if not os.path.isfile(rep):
        return 1
    with open(rep) as f:
        inputs = json.load(f).get("inputs", {})
    if not inputs:
        return 1
    for path, digest in inputs.items():
        if not os.path.isfile(path) or sha256(path) != digest:
            return 1
    return 0


def main(argv):
    if len(argv) == 3 and argv[1] == "--fresh":
        return fresh(argv[2])
    if len(argv) < 3:
        print(__doc__)
        return 2
    gds, folders = argv[1], argv[2:]
    if not os.path.isfile(gds):
        print("FAIL: no GDS %s" % gds)
        return 1
    want = sha256(gds)
    fails = []
    read = {}
    total = None
    die = None
    print("%-4s %-44s %-6s %7s %5s" % ("draw", "run", "drc", "windows", "new"))
    for i, folder in enumerate(folders):
        tag = DIGITS[i] if i < len(DIGITS) else "#"
        rep = os.path.join(folder, "report.json")
        if not os.path.isfile(rep):
            fails.append("%s: no report.json" % folder)
            continue
        with open(rep) as f:
            report = json.load(f)
        drc = report.get("checks", {}).get("drc")
        if drc is None:
            fails.append("%s: the report has no drc check" % folder)
            continue
        if drc.get("status") != "pass":
            fails.append("%s: drc %s" % (folder, drc.get("status")))
        if report.get("inputs", {}).get(gds) != want:
            fails.append("%s: read another GDS than %s" % (folder, gds))
        note = [m for m in (re.search(r"ran on (\d+) of the die's (\d+) windows", n)
                            for n in drc.get("notes", [])) if m]
        if not note:
            fails.append("%s: no note of the windows read" % folder)
            continue
        k, n = int(note[0].group(1)), int(note[0].group(2))
        if total is None:
            total = n
        elif n != total:
            fails.append("%s: %d windows in the die, not %d" % (folder, n, total))
        files = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
        if len(files) != k:
            fails.append("%s: %d window files, the note says %d" % (folder, len(files), k))
        new = 0
        for path in files:
            if die is None:
                ly = db.Layout()
                ly.read(path)
                die = ly.top_cell().dbbox()
                nx = math.ceil(die.width() / 10 - 1e-9)
                ny = math.ceil(die.height() / 10 - 1e-9)
            where, why = place(path, die, nx, ny)
            if where is None:
                fails.append("%s: %s" % (path, why))
                continue
            if where not in read:
                read[where] = tag
                new += 1
        print("%-4s %-44s %-6s %7d %5d" % (tag, os.path.relpath(folder), drc.get("status"),
                                           len(files), new))
    if die is None:
        fails.append("no window file was read")
    else:
        if total is not None and nx * ny != total:
            fails.append("grid of %d x %d windows, the command's note says %d" % (nx, ny, total))
        print("\ndie %.3f x %.3f um, %d columns x %d rows = %d windows, window %.3f x %.3f um"
              % (die.width(), die.height(), nx, ny, nx * ny, die.width() / nx, die.height() / ny))
        for r in reversed(range(ny)):
            print("%3d  %s" % (r, " ".join(read.get((c, r), ".") for c in range(nx))))
        print("     %s" % " ".join(str(c % 10) for c in range(nx)))
        unread = [(c, r) for r in range(ny) for c in range(nx) if (c, r) not in read]
        print("\n%d of %d windows read, %d unread" % (len(read), nx * ny, len(unread)))
        summary = "%d of %d windows read" % (len(read), nx * ny)
        if unread:
            fails.append("%d windows unread: %s" % (
                len(unread), " ".join("%d,%d" % w for w in unread[:40])
                + (" ..." if len(unread) > 40 else "")))
    for f in fails:
        print("FAIL: " + f)
    print("%s drc windows: %s, %d draws" % ("FAIL" if fails else "PASS",
                                            summary if die is not None else "none read", len(folders)))
    return 1 if fails else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
