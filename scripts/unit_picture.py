#!/usr/bin/env python3
"""Picture of the final layout with the standard cells coloured by RTL unit, and a table of the units."""

import argparse
import os
import sys
from collections import defaultdict

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_units import (UNITS, assign_units, default_lefs, fail, macros, read_def, read_lef,  # noqa: E402
                          unescape)

TOOL = "unit_picture"

COLOURS = {
    "lane 0": 0x1f77b4,
    "lane 1": 0x9467bd,
    "register file": 0xd62728,
    "sequencer": 0xff9896,
    "solver reciprocal": 0x8c564b,
    "builder": 0x2ca02c,
    "normalizer": 0x98df8a,
    "loader": 0xff7f0e,
    "smoother": 0xffbb78,
    "intake": 0xe377c2,
    "output": 0x17becf,
    "APB": 0xbcbd22,
    "slot control": 0xdbdb8d,
    "midamble store": 0xc49c94,
    "memory test": 0x7f7f7f,
    "memory wrappers": 0xf7b6d2,
    "reset synchronizers": 0x000000,
    "clock tree": 0x606060,
    "added by the layout": 0xc8c8c8,
    "unassigned": 0x000000,
}


def region(x, y, die):
    left, bottom, right, top = die
    column = ["west", "centre", "east"][min(2, int(3 * (x - left) / (right - left)))]
    row = ["south", "middle", "north"][min(2, int(3 * (y - bottom) / (top - bottom)))]
    return "centre" if (row, column) == ("middle", "centre") else f"{row} {column}"


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


def text(string, place, align):
    shape = db.DText(string, place)
    shape.halign = align
    shape.valign = db.VAlign.VAlignCenter
    return shape


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
parser.add_argument("--lef", action="append", default=[], help="cell and macro LEF (default: the kit's)")
parser.add_argument("--image", help="PNG to write")
parser.add_argument("--width", type=int, default=760, help="picture width in pixels")
parser.add_argument("--placed", action="store_true", help="the DEF is a placed layout, without a clock tree")
arguments = parser.parse_args()

masters = read_lef(TOOL, arguments.lef or default_lefs())
layout = read_def(TOOL, arguments.def_file, masters)
unassigned = assign_units(TOOL, layout, masters)

# unit table
members = defaultdict(list)
for cell in layout.cells.values():
    if cell.unit != "macro":
        members[cell.shown].append(cell)
missing = [unit for unit in UNITS if not members[unit] and not (arguments.placed and unit == "clock tree")]
if missing:
    fail(TOOL, f"no cells in {', '.join(missing)}; is {arguments.def_file} the final DEF of charente_ce?")
unknown = [unit for unit in members if unit not in COLOURS]
if unknown:
    fail(TOOL, f"cells in units that the picture does not know: {', '.join(sorted(unknown))}")

print(f"{'unit':20} {'cells':>6} {'area um2':>10}  {'bounding box um':>27}  {'middle 80% um':>27}  "
      f"{'centroid um':>13}  region")
for unit in UNITS + (["unassigned"] if unassigned else []):
    cells = members[unit]
    if not cells:
        continue
    area = sum(masters[cell.master].width * masters[cell.master].height for cell in cells)
    xs = [cell.centre()[0] for cell in cells]
    ys = [cell.centre()[1] for cell in cells]
    box = (min(cell.box[0] for cell in cells), min(cell.box[1] for cell in cells),
           max(cell.box[2] for cell in cells), max(cell.box[3] for cell in cells))
    middle = (percentile(xs, 0.1), percentile(ys, 0.1), percentile(xs, 0.9), percentile(ys, 0.9))
    x, y = sum(xs) / len(xs), sum(ys) / len(ys)
    print(f"{unit:20} {len(cells):6d} {area:10.0f}  {'%6.0f %6.0f %6.0f %6.0f' % box:>27}  "
          f"{'%6.0f %6.0f %6.0f %6.0f' % middle:>27}  {'%6.0f %6.0f' % (x, y):>13}  {region(x, y, layout.die)}")
standard = [cell for cell in layout.cells.values() if cell.unit != "macro"]
print(f"{len(standard)} standard cells, "
      f"{sum(masters[c.master].width * masters[c.master].height for c in standard):.0f} um2; "
      f"{layout.fill} fill cells not drawn; {unassigned} cells without a unit")
for cell in macros(layout, masters):
    print(f"macro {unescape(cell.name):26} {'%7.1f %7.1f %7.1f %7.1f' % cell.box}  {cell.orient}")

if not arguments.image:
    sys.exit(0)

# throw-away layout, one layer per unit
picture = db.Layout()
picture.dbu = 0.001
top = picture.create_cell("units")
shown = [unit for unit in UNITS if unit in members] + (["unassigned"] if unassigned else [])
layers = {unit: picture.layer(number + 10, 0) for number, unit in enumerate(shown)}
outline = picture.layer(1, 0)
label = picture.layer(2, 0)

for unit in shown:
    shapes = top.shapes(layers[unit])
    for cell in members[unit]:
        shapes.insert(db.DBox(*cell.box))
left, bottom, right, top_edge = layout.die
top.shapes(outline).insert(db.DBox(left, bottom, right, top_edge))
for cell in macros(layout, masters):
    top.shapes(outline).insert(db.DBox(*cell.box))
    name = unescape(cell.name).replace(".u_macro", "").split(".")[-1]
    centre = db.DTrans(db.DVector(*cell.centre()))
    top.shapes(label).insert(text(name, centre, db.HAlign.HAlignCenter))

# legend right of the die, in layout units at the picture's scale
legend_pixels = 230
scale = (right - left) / (arguments.width - legend_pixels - 20)
step = 15 * scale
legend_left = right + 20 * scale
for number, unit in enumerate(shown + ["macro"]):
    y = top_edge - (number + 1) * step
    box = db.DBox(legend_left, y, legend_left + 10 * scale, y + 10 * scale)
    top.shapes(outline if unit == "macro" else layers[unit]).insert(box)
    place = db.DTrans(db.DVector(legend_left + 16 * scale, y + 5 * scale))
    top.shapes(label).insert(text(unit, place, db.HAlign.HAlignLeft))
caption = db.DTrans(db.DVector(legend_left, bottom + 2 * scale))
target = "placed-unit-picture" if arguments.placed else "unit-picture"
top.shapes(label).insert(text(f"make {target}", caption, db.HAlign.HAlignLeft))

view = lay.LayoutView()
view.show_layout(picture, False)
view.clear_layers()
for layer, colour, solid in ([(label, 0x000000, True), (outline, 0x000000, False)]
                             + [(layers[unit], COLOURS[unit], True) for unit in shown]):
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
# oversampled, so that cells narrower than a pixel still fill their area
view.save_image_with_options(arguments.image, arguments.width, height, 0, 2, 0, extent, False)
print(f"picture {arguments.image}, {arguments.width} x {height} pixels")
