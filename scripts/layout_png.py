"""Draws a placed or routed level as a small PNG: macros, standard cells and the die outline.

usage: $PYTHON_EXE scripts/layout_png.py LEVEL.def OUT.png [PIXELS [HARDENED.lef ...]]
"""
import sys

import klayout.db as db
import klayout.lay as lay

from level_view import open_level

def_file, out = sys.argv[1], sys.argv[2]
pixels = int(sys.argv[3]) if len(sys.argv) > 3 else 800
view, layout, top = open_level(def_file, sys.argv[4:])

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
