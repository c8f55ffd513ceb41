#!/usr/bin/env python3
# ============================================================================
# selftest_gds.py : two gates on long Metal1 wires for the antenna selftest
# ============================================================================
import sys

import klayout.db as db

ACTIV, GATPOLY, CONT, METAL1 = (1, 0), (5, 0), (6, 0), (8, 0)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_selftest")
layers = {name: layout.layer(*spec) for name, spec in
          (("activ", ACTIV), ("gatpoly", GATPOLY), ("cont", CONT), ("metal1", METAL1))}


def box(layer, x1, y1, x2, y2):
    top.shapes(layers[layer]).insert(db.DBox(x1, y1, x2, y2))


# A gate of 0.13 x 1.0 um on a Metal1 wire of 0.5 x 80 um (ratio 308), and
# one beside it on 0.5 x 55 um (ratio 212), which may stand.
for offset, length in ((0.0, 80.0), (20.0, 55.0)):
    box("activ", offset, 0.0, offset + 1.0, 1.0)
    box("gatpoly", offset + 0.435, -0.4, offset + 0.565, 2.0)
    box("gatpoly", offset + 0.2, 1.4, offset + 0.8, 2.0)
    box("cont", offset + 0.41, 1.61, offset + 0.59, 1.79)
    box("metal1", offset + 0.25, 1.45, offset + 0.75, 1.45 + length)

layout.write(sys.argv[1])
