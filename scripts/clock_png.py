"""Draws the routed clock nets of a level as a small PNG, coloured by metal layer.

usage: $PYTHON_EXE scripts/clock_png.py LEVEL.def OUT.png [PIXELS [HARDENED.lef ...]]
"""
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

from level_view import open_level

def_file, out = sys.argv[1], sys.argv[2]
pixels = int(sys.argv[3]) if len(sys.argv) > 3 else 800
hardened_lefs = [os.path.abspath(lef) for lef in sys.argv[4:]]


def fail(message):
    sys.exit(f"clock_png: {message}")


# clock nets and their via points, from the DEF's NETS section
if not os.path.isfile(def_file):
    fail(f"{def_file} not found")
with open(def_file) as stream:
    text = stream.read()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
if not units or not nets:
    fail(f"{def_file} has no UNITS or NETS section")
def_units = int(units.group(1))

path_keywords = {"MASK", "STYLE", "TAPER", "TAPERRULE", "VIRTUAL", "N", "S", "E", "W", "FN", "FS", "FE", "FW"}
clock_nets = set()
via_points = []
for statement in nets.group(1).split(";"):
    tokens = statement.split()
    if not tokens:
        continue
    if tokens[0] != "-":
        fail(f"unparsed NETS statement near: {' '.join(tokens[:6])}")
    if not re.search(r"\+\s+USE\s+CLOCK\b", statement):
        continue
    clock_nets.add(tokens[1].replace("\\", ""))

    # via names and the points they sit on
    point = None
    i = tokens.index("+")
    while i < len(tokens):
        token = tokens[i]
        if token == "+":
            point = None
            i += 2
            continue
        if token == "RECT":
            i = tokens.index(")", i) + 1
            continue
        if token == "(":
            x, y = tokens[i + 1:i + 3]
            point = (point[0] if x == "*" else int(x), point[1] if y == "*" else int(y))
            i = tokens.index(")", i) + 1
            continue
        if token == "NEW":
            point = None
        elif point is not None and token not in path_keywords and not re.fullmatch(r"M\d+", token):
            via_points.append((token, point))
        i += 1

if not clock_nets:
    fail(f"{def_file} marks no net + USE CLOCK")

hardened_blocks = set()
for lef in hardened_lefs:
    with open(lef) as stream:
        hardened_blocks.update(re.findall(r"^MACRO (\S+)", stream.read(), re.M))

view, layout, top = open_level(def_file, hardened_lefs, "net")

# one layer a kind of object, and one a metal for the clock routing
die = layout.layer(1000, 0)
macro = layout.layer(1001, 0)
block = layout.layer(1002, 0)
cell = layout.layer(1003, 0)
top.shapes(die).insert(db.Box(top.bbox()))


def clock_layer(name):
    metal = re.fullmatch(r"[MV](\d+)", name)
    if not metal:
        return None
    # cuts go with the metal above them, which covers them anyway
    number = int(metal.group(1)) + (name[0] == "V")
    return layout.layer(2000 + number, 0)


targets = {layer: clock_layer(layout.get_info(layer).name) for layer in layout.layer_indexes()}
targets = {layer: target for layer, target in targets.items() if target is not None}

# clock wires, told apart by the reader's net name property
is_clock = {}
wires = 0
for layer, target in targets.items():
    for shape in top.shapes(layer).each():
        if not shape.prop_id:
            continue
        if shape.prop_id not in is_clock:
            name = dict(layout.properties(shape.prop_id)).get("net", "")
            is_clock[shape.prop_id] = name.replace("\\", "") in clock_nets
        if is_clock[shape.prop_id]:
            top.shapes(target).insert(shape.polygon)
            wires += 1

# The reader places vias as cells without a net property, so they are found by name and origin.
scale = 1.0 / (def_units * layout.dbu)
wanted = {(via, round(x * scale), round(y * scale)) for via, (x, y) in via_points}
found = set()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA_"):
        key = (name[4:], instance.trans.disp.x, instance.trans.disp.y)
        if key in wanted:
            found.add(key)
            for layer, target in targets.items():
                for shape in instance.cell.shapes(layer).each():
                    top.shapes(target).insert(shape.polygon.transformed(instance.cplx_trans))
        continue

    # fill, decap and taps, which would cover every row
    if name.startswith(("FILLER", "DECAP", "TAPCELL")):
        continue
    box = instance.bbox()
    large = box.width() * layout.dbu > 5.0 and box.height() * layout.dbu > 5.0
    top.shapes(block if name in hardened_blocks else macro if large else cell).insert(box)

print(f"clock_png: {len(clock_nets)} clock nets, {wires} wire shapes, {len(found)} of {len(wanted)} vias")
if wires == 0:
    fail(f"no routing found for the {len(clock_nets)} clock nets of {def_file}")
if found != wanted:
    fail(f"{len(wanted - found)} clock vias not found in the layout, e.g. {sorted(wanted - found)[:3]}")

# lower metals light and thin, the trunk layers strong
metal_styles = {1: (0xcccccc, 1), 2: (0x9fc5e8, 1), 3: (0xa4d49a, 1), 4: (0xe69138, 1), 5: (0x8e7cc3, 1),
                6: (0xcc0000, 2), 7: (0x1155cc, 2), 8: (0x38761d, 2), 9: (0x38761d, 2)}
styles = [(die, 0xffffff, 0x000000, 1), (cell, 0xf0f0f0, 0xf0f0f0, 1),
          (macro, 0xfce5cd, 0xb45f06, 1), (block, 0xd9ead3, 0x38761d, 1)]
styles += [(layout.layer(2000 + number, 0), colour, colour, width)
           for number, (colour, width) in sorted(metal_styles.items())]

view.clear_layers()
for layer, fill, frame, width in styles:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.width = width
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()
view.save_image(out, pixels, int(pixels * top.bbox().height() / top.bbox().width()))
