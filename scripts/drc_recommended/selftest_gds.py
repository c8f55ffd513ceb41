#!/usr/bin/env python3
# ============================================================================
# selftest_gds.py : a TopMetal2 line too close to a wide one, for the selftest
# ============================================================================
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("drc_recommended_selftest")
layer = layout.layer(*TOPMETAL2)

# A 12 um wide line and a 2 um line 3 um beside it over 60 um: the main
# rule TM2.b (2 um) passes, the recommended TM2.bR (5 um) does not.
top.shapes(layer).insert(db.DBox(0.0, 0.0, 100.0, 12.0))
top.shapes(layer).insert(db.DBox(0.0, 15.0, 60.0, 17.0))

layout.write(sys.argv[1])
