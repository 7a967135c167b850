#!/usr/bin/env python3
# ============================================================================
# tm2_spacing.py
# TopMetal2 wide-line spacing check on a GDS
# ============================================================================

import sys

import klayout.db as db

TOPMETAL2        = (134, 0)
WIDE_UM          = 5.0
SPACE_UM         = 5.0
PARALLEL_RUN_UM  = 50.0

if len(sys.argv) != 2:
    print("usage: tm2_spacing.py LAYOUT.gds")
    sys.exit(2)

layout = db.Layout()
try:
    layout.read(sys.argv[1])
except Exception as error:
    print(f"FAIL tm2_spacing: cannot read {sys.argv[1]}: {error}")
    sys.exit(1)

tops = layout.top_cells()
if len(tops) != 1:
    print(f"FAIL tm2_spacing: expected one top cell, found {len(tops)}")
    sys.exit(1)
top = tops[0]
dbu = layout.dbu

# Merged TopMetal2 of the whole hierarchy
layer_index = layout.find_layer(*TOPMETAL2)
if layer_index is None:
    metal = db.Region()
else:
    metal = db.Region(top.begin_shapes_rec(layer_index))
metal.merge()

# Parts wider than the limit
half_width = int(round(WIDE_UM / 2 / dbu))
wide = metal.sized(-half_width).sized(half_width)

# Pairs over the parallel run, kept where one side is a wide part
space = int(round(SPACE_UM / dbu))
min_projection = int(round(PARALLEL_RUN_UM / dbu)) + 1
close_pairs = metal.space_check(space, False, db.Metrics.Projection, None, min_projection, None)


def on_wide_part(edge):
    probe = db.Region(edge.bbox().enlarged(1, 1))
    return not wide.interacting(probe).is_empty()


markers = [pair for pair in close_pairs.each() if on_wide_part(pair.first) or on_wide_part(pair.second)]

print(f"tm2_spacing: {sys.argv[1]} top cell {top.name}")
print(f"tm2_spacing: TopMetal2 polygons {metal.count()}, area {metal.area() * dbu * dbu:.1f} um2")
print(f"tm2_spacing: close pairs of any width {close_pairs.count()}")
print(f"tm2_spacing: wide parts (> {WIDE_UM} um) {wide.count()}")
print(f"tm2_spacing: pairs closer than {SPACE_UM} um over more than {PARALLEL_RUN_UM} um: {len(markers)}")
for pair in markers[:20]:
    box = pair.bbox()
    print(f"  violation at ({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) to ({box.right * dbu:.2f}, {box.top * dbu:.2f})")

if markers:
    print("FAIL tm2_spacing")
    sys.exit(1)
print("PASS tm2_spacing")
