#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
from pathlib import Path

UTILIZATION = 0.53
ASPECT = 1.5

# The chip holds release 1.2's abstract, whose core was sized at 53% for release 1.0's netlist. The core keeps that
# size whatever the synthesized area, and the size from the utilization is only reported.
RELEASED_CORE = (2191.68, 1462.86)
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
MANUFACTURING_GRID = 0.005

# die margin round the core, a whole number of tracks and rows
MARGIN_X = 16 * SITE_WIDTH
MARGIN_Y = 2 * ROW_HEIGHT

HALO = 10.0
USEFUL_ROW = 30.0
MID_GAP = 10.0
PAIR_GAP = 4.0

# below this core width u_mid3 leaves the south row for the north-east corner; the row of four needs 1,696.56 um
NARROW_CORE = 1700.0
PIN_MARGIN = 10.0
HORIZONTAL_PIN_LAYER = "Metal3"
VERTICAL_PIN_LAYER = "Metal2"

MIDAMBLE = ["u_mid0", "u_mid1", "u_mid2", "u_mid3"]
RECEIVED = "u_rx"
PROFILE_LOW = "u_prof0"
PROFILE_HIGH = "u_prof1"


def read_lef_macro(path):
    text = Path(path).read_text()
    name = re.search(r"^MACRO (\S+)", text, re.M).group(1)
    width, height = map(float, re.search(r"SIZE ([\d.]+) BY ([\d.]+)", text).groups())
    edges = {"bottom": 0, "top": 0, "left": 0, "right": 0}
    for pin, body in re.findall(r"PIN (\S+)(.*?)END \1", text, re.S):
        if "USE SIGNAL" not in body and "DIRECTION INPUT" not in body and "DIRECTION OUTPUT" not in body:
            continue
        if pin.endswith("!"):
            continue
        for rect in re.findall(r"RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", body):
            x1, y1, x2, y2 = map(float, rect)
            if y1 <= 0.5:
                edges["bottom"] += 1
            elif y2 >= height - 0.5:
                edges["top"] += 1
            elif x1 <= 0.5:
                edges["left"] += 1
            elif x2 >= width - 0.5:
                edges["right"] += 1
    pin_edge = max(edges, key=edges.get)
    if sum(count for edge, count in edges.items() if edge != pin_edge):
        sys.exit(f"floorplan: {name} has signal pins on more than one edge: {edges}")
    return {"master": name, "width": width, "height": height, "pin_edge": pin_edge}


def orientation(macro, facing):
    # mirror about the x axis turns a bottom pin edge to the top
    if macro["pin_edge"] not in ("bottom", "top"):
        sys.exit(f"floorplan: {macro['master']} has its pins on the {macro['pin_edge']} edge")
    if facing == "north":
        return "R0" if macro["pin_edge"] == "top" else "MX"
    return "R0" if macro["pin_edge"] == "bottom" else "MX"


def read_areas(usage_path, masters):
    macro_area = 0.0
    total_area = None
    macro_count = 0
    for line in Path(usage_path).read_text().splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[2] == "cells":
            total_area = float(fields[1])
        elif len(fields) == 3 and fields[2] in masters:
            macro_area += float(fields[1])
            macro_count += int(fields[0])
    if total_area is None:
        sys.exit(f"floorplan: no cell total in {usage_path}")
    return total_area - macro_area, macro_area, macro_count


def snap(value, step):
    return math.ceil(value / step - 1e-9) * step


def grid(value):
    return round(round(value / MANUFACTURING_GRID) * MANUFACTURING_GRID, 3)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cell-usage", required=True)
    parser.add_argument("--single-port-lef", required=True)
    parser.add_argument("--two-port-lef", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    single = read_lef_macro(args.single_port_lef)
    double = read_lef_macro(args.two_port_lef)
    cell_area, macro_area, macro_count = read_areas(args.cell_usage, {single["master"], double["master"]})
    if macro_count != 7:
        sys.exit(f"floorplan: the netlist holds {macro_count} memory macros, not 7")

    # outline from the utilization and the aspect ratio, for the report
    core_area = (cell_area + macro_area) / UTILIZATION
    sized_width = snap(math.sqrt(core_area * ASPECT), SITE_WIDTH)
    sized_height = snap(sized_width / ASPECT, ROW_HEIGHT)
    width, height = RELEASED_CORE
    if any(abs(size / step - round(size / step)) > 1e-6 for size, step in ((width, SITE_WIDTH), (height, ROW_HEIGHT))):
        sys.exit(f"floorplan: the released core {width} x {height} um is off the site grid")

    # the macro arrangement sets a floor under the outline
    row_length = 4 * single["width"] + 3 * MID_GAP
    least_width = max(3 * single["width"] + 2 * MID_GAP, single["width"] + double["width"] + 2 * USEFUL_ROW)
    least_height = 2 * single["height"] + 2 * double["height"] + PAIR_GAP + 4 * USEFUL_ROW
    if width < least_width or height < least_height:
        sys.exit(f"floorplan: the released core {width} x {height} um is smaller than the macros need"
                 f" ({least_width:.2f} x {least_height:.2f} um)")
    bound = "release"
    narrow = width < max(NARROW_CORE, row_length)

    core = [MARGIN_X, MARGIN_Y, MARGIN_X + width, MARGIN_Y + height]
    die = [0.0, 0.0, round(width + 2 * MARGIN_X, 3), round(height + 2 * MARGIN_Y, 3)]
    utilization = (cell_area + macro_area) / (width * height)

    # macro places: corner, edges and orientation
    places = {RECEIVED: {"size": single, "at": "north-west", "facing": "south"}}
    for index, name in enumerate(MIDAMBLE):
        places[name] = {"size": single, "at": f"south-{index}", "facing": "north"}
    if narrow:
        places["u_mid3"] = {"size": single, "at": "north-east", "facing": "south"}
    places[PROFILE_HIGH] = {"size": double, "at": "east-high", "facing": "north"}
    places[PROFILE_LOW] = {"size": double, "at": "east-low", "facing": "south"}

    left, bottom, right, top = core
    middle = grid(bottom + height / 2)
    for name, place in places.items():
        size = place["size"]
        spot = place["at"]
        if spot == "north-west":
            x, y = left, top - size["height"]
        elif spot == "north-east":
            x, y = right - size["width"], top - size["height"]
        elif spot.startswith("south-"):
            x, y = left + int(spot[6:]) * (size["width"] + MID_GAP), bottom
        elif spot == "east-high":
            x, y = right - size["width"], middle + PAIR_GAP / 2
        else:
            x, y = right - size["width"], middle - PAIR_GAP / 2 - size["height"]
        place["x"] = grid(x)
        place["y"] = grid(y)
        place["orientation"] = orientation(size, place["facing"])
        place["master"] = size["master"]

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    fmt = lambda box: " ".join(f"{value:.3f}" for value in box)
    (out / "floorplan.mk").write_text(
        "# written by flow/floorplan.py from the released core\n"
        f"export DIE_AREA = {fmt(die)}\n"
        f"export CORE_AREA = {fmt(core)}\n"
        f"export MACRO_PLACE_HALO = {HALO:g} {HALO:g}\n"
        f"export MACRO_HALO = {HALO:g}\n"
        f"export USEFUL_ROW = {USEFUL_ROW:g}\n")

    lines = [
        "# written by flow/floorplan.py from the released core",
        f"set ::halo {HALO}",
        f"set ::useful_row {USEFUL_ROW}",
        f"set ::pin_margin {PIN_MARGIN}",
        f"set ::horizontal_pin_layer {HORIZONTAL_PIN_LAYER}",
        f"set ::vertical_pin_layer {VERTICAL_PIN_LAYER}",
        f"source {Path(__file__).resolve().parent / 'place_macros.tcl'}",
        "",
        "# macros: instance, x, y and orientation in the core",
    ]
    for name, place in places.items():
        lines.append(f"place_memory {name} {place['x']:.3f} {place['y']:.3f} {place['orientation']}")
    lines += [
        "",
        "block_gaps",
        "",
        "# pins by interface and edge",
        "place_interface west {^rx_} {}",
        "place_interface east {^est_} above",
        "place_interface east {^prof_} below",
        # the clocks come a third of the way along, near the middle of the core, which shortens both the register
        # tree and the early memory branch
        "place_interface north {^p(sel|enable|write|addr) ^scan_ ^test_mode$ ^(rst_n|presetn)$ ^(clk|pclk)$ "
        "^p(wdata|rdata|ready|slverr)} {}",
        "check_all_pins_placed",
    ]
    (out / "floorplan.tcl").write_text("\n".join(lines) + "\n")

    summary = {
        "cell_area_um2": round(cell_area, 1),
        "macro_area_um2": round(macro_area, 1),
        "utilization_target": UTILIZATION,
        "aspect_target": ASPECT,
        "core": core,
        "die": die,
        "core_width_um": round(width, 3),
        "core_height_um": round(height, 3),
        "utilization": round(utilization, 4),
        "bound": bound,
        "narrow": narrow,
        "halo_um": HALO,
        "useful_row_um": USEFUL_ROW,
        "macros": {name: {key: place[key] for key in ("master", "x", "y", "orientation", "facing", "at")}
                   for name, place in places.items()},
    }
    (out / "floorplan.json").write_text(json.dumps(summary, indent=2) + "\n")

    print(f"standard cells {cell_area:,.0f} um2, macros {macro_area:,.0f} um2")
    print(f"core at {UTILIZATION:.0%}: {core_area:,.0f} um2, {ASPECT:g}:1 gives {sized_width:.2f} x {sized_height:.2f} um")
    print(f"core held at the released {width:.2f} x {height:.2f} um, utilization {utilization:.1%}")
    print(f"die {die[2]:.2f} x {die[3]:.2f} um, margin {MARGIN_X:.2f} um east-west and {MARGIN_Y:.2f} um north-south")
    print(f"midamble row needs {row_length:.2f} um: "
          + ("u_mid3 moves to the north-east corner" if narrow else "all four along the south edge"))
    for name, place in places.items():
        print(f"  {name:8s} {place['master']} at ({place['x']:.3f}, {place['y']:.3f}) {place['orientation']},"
              f" pins {place['facing']}")


if __name__ == "__main__":
    main()
