"""Draws a placed or routed level as a small PNG: macros, standard cells and the die outline.

usage: $PYTHON_EXE scripts/layout_png.py LEVEL.def OUT.png [PIXELS [HARDENED.lef ...]]
"""
import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, out = sys.argv[1], sys.argv[2]
pixels = int(sys.argv[3]) if len(sys.argv) > 3 else 800
platform = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7")

# LEF views of the kit's cells and macros, and of any hardened level beside the DEF
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.macro_resolution_mode = 1
config.lef_files = ([platform + "/lef/asap7_tech_1x_201209.lef"]
                    + sorted(glob.glob(platform + "/lef/asap7sc7p5t_28_*_1x_220121a.lef"))
                    + sorted(glob.glob(platform + "/lef/fakeram*.lef"))
                    + sorted(glob.glob(os.path.join(os.path.dirname(def_file), "*.lef")))
                    + [os.path.abspath(lef) for lef in sys.argv[4:]])
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (235/0)"

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(def_file, options, True)
layout = view.cellview(index).layout()
top = view.cellview(index).cell

# one layer a kind of object
die = layout.layer(1000, 0)
macro = layout.layer(1001, 0)
cell = layout.layer(1002, 0)
top.shapes(die).insert(db.Box(top.bbox()))
for instance in top.each_inst():
    # vias of the grid, and fill and decap, which would cover every row
    if instance.cell.name.startswith(("VIA", "FILLER", "DECAP")):
        continue
    box = instance.bbox()
    large = box.width() * layout.dbu > 5.0 and box.height() * layout.dbu > 5.0
    top.shapes(macro if large else cell).insert(box)

view.clear_layers()
for layer, fill, frame in ((die, 0xffffff, 0x000000), (cell, 0x6fa8dc, 0x3d85c6), (macro, 0xf6b26b, 0xb45f06)):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()
view.save_image(out, pixels, int(pixels * top.bbox().height() / top.bbox().width()))
