#!/usr/bin/env python3
"""Picture of the ECO's final layout with the cells that the ECO added, and a table of them by kind."""

import argparse
import os
import re
import sys
from collections import defaultdict

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_units import default_lefs, fail, macros, read_def, read_lef, unescape  # noqa: E402

TOOL = "eco_picture"

# kinds in legend order, by the names that the patch and the repair give; the last takes every other name
KINDS = [
    ("memory test registers", re.compile(r"u_memory_test\."), 0xd62728),
    ("patch logic", re.compile(r"eco1_cell"), 0x1f77b4),
    ("clock leaf buffers", re.compile(r"eco1_clock_leaf"), 0x2ca02c),
    ("port buffers", re.compile(r"eco1_port_buffer"), 0x9467bd),
    ("pre-route buffers", re.compile(r"eco1_net_buffer"), 0x8c564b),
    ("added by repair", re.compile(r""), 0xff7f0e),
]
RELEASED_COLOUR = 0xd9d9d9


def kind_of(name):
    plain = unescape(name)
    return next(kind for kind, pattern, _ in KINDS if pattern.match(plain))


def text(string, place, align):
    shape = db.DText(string, place)
    shape.halign = align
    shape.valign = db.VAlign.VAlignCenter
    return shape


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--released", required=True, help="final DEF of the released layout")
parser.add_argument("--eco", required=True, help="final DEF of the ECO")
parser.add_argument("--lef", action="append", default=[], help="cell and macro LEF (default: the kit's)")
parser.add_argument("--image", help="PNG to write")
parser.add_argument("--width", type=int, default=640, help="picture width in pixels")
arguments = parser.parse_args()

masters = read_lef(TOOL, arguments.lef or default_lefs())
released = read_def(TOOL, arguments.released, masters)
layout = read_def(TOOL, arguments.eco, masters)

# added and removed cells, by name
added = defaultdict(list)
kept = []
for name, cell in layout.cells.items():
    if masters[cell.master].kind == "BLOCK":
        continue
    if name in released.cells:
        kept.append(cell)
    else:
        added[kind_of(name)].append(cell)
if not added:
    fail(TOOL, f"{arguments.eco} adds no cell to {arguments.released}; is it the ECO's final DEF?")
removed = sum(1 for name in released.cells if name not in layout.cells)

print(f"{'kind':22} {'cells':>6} {'area um2':>9}  {'bounding box um':>27}")
for kind, _, _ in KINDS:
    cells = added[kind]
    area = sum(masters[cell.master].width * masters[cell.master].height for cell in cells)
    box = "-"
    if cells:
        box = "%6.0f %6.0f %6.0f %6.0f" % (min(cell.box[0] for cell in cells), min(cell.box[1] for cell in cells),
                                           max(cell.box[2] for cell in cells), max(cell.box[3] for cell in cells))
    print(f"{kind:22} {len(cells):6d} {area:9.0f}  {box:>27}")
total = sum(len(cells) for cells in added.values())
print(f"{total} cells added, {removed} released cells removed, {len(kept)} kept; "
      f"fill aside ({released.fill} released, {layout.fill} in the ECO)")

if not arguments.image:
    sys.exit(0)

# legend right of the die, in layout units at the picture's scale
left, bottom, right, top_edge = layout.die
legend_pixels = 230
scale = (right - left) / (arguments.width - legend_pixels - 20)

# throw-away layout, one layer per kind
picture = db.Layout()
picture.dbu = 0.001
top = picture.create_cell("eco")
outline = picture.layer(1, 0)
label = picture.layer(2, 0)
grey = picture.layer(3, 0)
layers = {kind: picture.layer(number + 10, 0) for number, (kind, _, _) in enumerate(KINDS)}

for cell in kept:
    top.shapes(grey).insert(db.DBox(*cell.box))
# a cell is narrower than a pixel at this scale, so every added cell is drawn at least 3 pixels wide
marker = 1.5 * scale
for kind, cells in added.items():
    shapes = top.shapes(layers[kind])
    for cell in cells:
        x, y = cell.centre()
        box = db.DBox(*cell.box) + db.DBox(x - marker, y - marker, x + marker, y + marker)
        shapes.insert(box)
top.shapes(outline).insert(db.DBox(left, bottom, right, top_edge))
for cell in macros(layout, masters):
    top.shapes(outline).insert(db.DBox(*cell.box))
    name = unescape(cell.name).replace(".u_macro", "").split(".")[-1]
    centre = db.DTrans(db.DVector(*cell.centre()))
    top.shapes(label).insert(text(name, centre, db.HAlign.HAlignCenter))

step = 15 * scale
legend_left = right + 20 * scale
entries = [(f"{kind} ({len(added[kind])})", layers[kind]) for kind, _, _ in KINDS]
entries += [("released", grey), ("macro", outline)]
for number, (name, layer) in enumerate(entries):
    y = top_edge - (number + 1) * step
    top.shapes(layer).insert(db.DBox(legend_left, y, legend_left + 10 * scale, y + 10 * scale))
    place = db.DTrans(db.DVector(legend_left + 16 * scale, y + 5 * scale))
    top.shapes(label).insert(text(name, place, db.HAlign.HAlignLeft))
caption = db.DTrans(db.DVector(legend_left, bottom + 2 * scale))
top.shapes(label).insert(text("drawn by make eco-picture", caption, db.HAlign.HAlignLeft))

# later layers are drawn over earlier ones, so the smaller kinds go last to stay visible
order = sorted(KINDS, key=lambda entry: -len(added[entry[0]]))
view = lay.LayoutView()
view.show_layout(picture, False)
view.clear_layers()
for layer, colour, solid in ([(grey, RELEASED_COLOUR, True)]
                             + [(layers[kind], colour, True) for kind, _, colour in order]
                             + [(outline, 0x000000, False), (label, 0x000000, True)]):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{picture.get_info(layer).layer}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if solid else 1
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()

extent = db.DBox(left - 10 * scale, bottom - 10 * scale, left + arguments.width * scale - 10 * scale,
                 top_edge + 10 * scale)
height = round(extent.height() / scale)
view.save_image_with_options(arguments.image, arguments.width, height, 0, 2, 0, extent, False)
print(f"picture {arguments.image}, {arguments.width} x {height} pixels")
