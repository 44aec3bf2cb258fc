"""Writes a GDS with one transistor gate whose Metal1 net is far over the antenna ratio and has no diode,
the bad input on which the strict antenna check (scripts/antenna_strict.sh) must fail.
Usage: python make_antenna_case.py OUT.gds"""
import sys

import klayout.db as db

ACTIV, GATPOLY, CONT, METAL1 = (1, 0), (5, 0), (6, 0), (8, 0)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_case")


def box(layer, x1, y1, x2, y2):
    index = layout.layer(*layer)
    top.shapes(index).insert(db.DBox(x1, y1, x2, y2))


# gate of 0.13 x 0.5 um (0.065 um2): poly across the active area, widened to a contact landing on the field
box(ACTIV, 0.0, 0.0, 1.0, 0.5)
box(GATPOLY, 0.435, -0.2, 0.565, 0.9)
box(GATPOLY, 0.3, 0.9, 0.7, 1.3)
box(CONT, 0.42, 1.02, 0.58, 1.18)
# 0.2 x 150 um of Metal1 on the gate alone, a ratio near 460 against the limit of 200
box(METAL1, 0.35, 0.95, 0.65, 1.25)
box(METAL1, 0.4, 1.25, 0.6, 151.25)

layout.write(sys.argv[1])
print(f"make_antenna_case: wrote {sys.argv[1]}")
