"""Draws a placed or routed level as a small PNG: macros, standard cells, spare cells (red, drawn
1 um larger so that they show) and the die outline.

usage: $PYTHON_EXE scripts/layout_png.py LEVEL.def OUT.png [PIXELS [HARDENED.lef ...]]
"""
import re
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
spare = layout.layer(1003, 0)
top.shapes(die).insert(db.Box(top.bbox()))

# spare cells, by name from the DEF's components
component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
with open(def_file) as text:
    units = 1000
    for line in text:
        found = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
        if found:
            units = int(found.group(1))
        match = component.match(line)
        if not match or not match.group(1).startswith("spare_"):
            continue
        master = layout.cell(match.group(2))
        if master is None:
            continue
        scale = 1.0 / (units * layout.dbu)
        x, y = int(int(match.group(3)) * scale), int(int(match.group(4)) * scale)
        grow = int(0.5 / layout.dbu)
        box = db.Box(x, y, x + master.bbox().width(), y + master.bbox().height()).enlarged(grow, grow)
        top.shapes(spare).insert(box)

for instance in top.each_inst():
    # vias of the grid, and fill and decap, which would cover every row
    if instance.cell.name.startswith(("VIA", "FILLER", "DECAP")):
        continue
    box = instance.bbox()
    large = box.width() * layout.dbu > 5.0 and box.height() * layout.dbu > 5.0
    top.shapes(macro if large else cell).insert(box)

view.clear_layers()
for layer, fill, frame in ((die, 0xffffff, 0x000000), (cell, 0x6fa8dc, 0x3d85c6), (macro, 0xf6b26b, 0xb45f06),
                           (spare, 0xe06666, 0xcc0000)):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()
view.save_image(out, pixels, int(pixels * top.bbox().height() / top.bbox().width()))
