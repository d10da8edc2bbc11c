"""Small layout with two faults for scripts/layout_rules.drc, each beside a legal twin.

usage: $PYTHON_EXE tests/cases/layout_rules_bad.py OUT.gds
"""
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.00025
top = layout.create_cell("layout_rules_bad")


def box(layer, x0, y0, x1, y1):
    """Rectangle in nm."""
    index = layout.layer(layer, 0)
    top.shapes(index).insert(db.DBox(x0 / 1000.0, y0 / 1000.0, x1 / 1000.0, y1 / 1000.0))


# M4 wires on their tracks, 2 um long, 48 nm of which break the rule
box(40, 0, 12 - 12, 2000, 12 + 12)
box(40, 0, 108 - 24, 2000, 108 + 24)
box(40, 0, 300 - 60, 2000, 300 + 60)

# M5 wires, 48 nm wide breaks the rule and 72 nm does not
box(50, 3000, 0, 3048, 2000)
box(50, 3200, 0, 3272, 2000)

# M2: a line end 20 nm from a long side, and one 25 nm from it
box(20, 0, 3000, 500, 3018)
box(20, 520, 2900, 538, 3200)
box(20, 0, 3500, 500, 3518)
box(20, 525, 3400, 543, 3700)

layout.write(sys.argv[1])
