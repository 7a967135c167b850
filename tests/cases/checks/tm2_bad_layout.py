#!/usr/bin/env python3
# ============================================================================
# tm2_bad_layout.py
# Writes a layout that breaks the TopMetal2 spacing rule
# ============================================================================

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("tm2_bad")
layer = layout.layer(134, 0)

# Two 6 um straps 3 um apart over 80 um
top.shapes(layer).insert(db.Box(0, 0, 80000, 6000))
top.shapes(layer).insert(db.Box(0, 9000, 80000, 15000))

# A clean pair 6 um apart
top.shapes(layer).insert(db.Box(0, 40000, 80000, 46000))
top.shapes(layer).insert(db.Box(0, 52000, 80000, 58000))

layout.write(sys.argv[1])
