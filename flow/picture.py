#!/usr/bin/env python3
# ============================================================================
# picture.py
# Layout picture of a DEF through KLayout
# ============================================================================

import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay

def_path, png_path = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 900

platform = "/opt/orfs/flow/platforms/ihp-sg13g2"
sram_lef = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef")

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [f"{platform}/lef/sg13g2_tech.lef", f"{platform}/lef/sg13g2_stdcell.lef"] + sorted(
    glob.glob(f"{sram_lef}/RM_IHPSG13_*_c2_bm_bist.lef"))
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (200/0)"

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_path, options, True)
view.max_hier()

view.zoom_fit()
height = int(width * 2 / 3)
view.save_image(png_path, width, height)
print(f"picture: {png_path} {width}x{height}")
