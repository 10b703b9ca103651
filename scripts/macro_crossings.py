#!/usr/bin/env python3
"""Signal nets of the final DEF that cross a macro or detour round one, and the units that they join.

A net overlaps a macro when the bounding box of its pins reaches more than MARGIN into the macro's outline. It
crosses the macro when the macro cuts that box in two, spanning it from side to side, with pins beyond both of
its other edges, so that no shortest route exists below Metal5; a pin on the macro's own edge counts as beyond
that edge. A crossing net goes over the macro when it has Metal5 wire inside the outline (the macros block
Metal1 to Metal4), and round it otherwise. A net detours near a macro when its routed length is at least DETOUR
times the half-perimeter of its pins, and DETOUR_EXCESS longer, and its wire comes within NEAR of the outline.
"""

import argparse
import os
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_units import (UNITS, assign_units, connectivity, default_lefs, fail, macros, pin_point,  # noqa: E402
                          read_def, read_lef, transparent, unescape)

TOOL = "macro_crossings"
SCAN_PINS = {"SCD", "SCE"}
MARGIN = 2.0
DETOUR = 2.0
DETOUR_EXCESS = 100.0
NEAR = 20.0
SPLIT_SHARE = 0.1
LONGEST = 8
TOP_PAIRS = 15
FAR = 600.0


def overlaps(box, outline, margin):
    return (box[0] < outline[2] - margin and box[2] > outline[0] + margin
            and box[1] < outline[3] - margin and box[3] > outline[1] + margin)


def cuts(box, outline):
    across_y = box[0] >= outline[0] and box[2] <= outline[2] and box[1] <= outline[1] + MARGIN \
        and box[3] >= outline[3] - MARGIN
    across_x = box[1] >= outline[1] and box[3] <= outline[3] and box[0] <= outline[0] + MARGIN \
        and box[2] >= outline[2] - MARGIN
    return across_y or across_x


def bounding(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return min(xs), min(ys), max(xs), max(ys)


def source(index):
    cell = driver_of.get(index)
    seen = set()
    while cell is not None and transparent(cell) and inputs_of[cell.name] and cell.name not in seen:
        seen.add(cell.name)
        index = inputs_of[cell.name][0]
        cell = driver_of.get(index)
    return cell


def sinks(index, seen=None):
    seen = seen if seen is not None else set()
    found = []
    for cell in loads_of[index]:
        if transparent(cell) and cell.name not in seen:
            seen.add(cell.name)
            for output in outputs_of[cell.name]:
                found += sinks(output, seen)
        else:
            found.append(cell)
    return found


def joins(index):
    origin = source(index)
    start = origin.unit if origin else "port"
    return Counter((start, unit) for unit in set(load.unit for load in sinks(index)))


def describe(cell):
    if cell is None:
        return "port"
    return f"{unescape(cell.name)} ({cell.master.replace('sg13g2_', '')}, {cell.unit})"


def follow(driver, start, index, wire, single, seen):
    for cell in loads_of[index]:
        if transparent(cell):
            if cell.name in seen:
                continue
            seen.add(cell.name)
            for output in outputs_of[cell.name]:
                net = layout.nets[output]
                follow(driver, start, output, wire + net.length, single and len(net.pins) == 2, seen)
        else:
            box = bounding([start, cell.centre()])
            if cuts(box, pair_box):
                connections.append((wire, box[2] - box[0] + box[3] - box[1], single, driver, cell))


parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
parser.add_argument("--lef", action="append", default=[], help="cell and macro LEF (default: the kit's)")
arguments = parser.parse_args()

masters = read_lef(TOOL, arguments.lef or default_lefs())
layout = read_def(TOOL, arguments.def_file, masters, routes=True, wire_layer="Metal5")
assign_units(TOOL, layout, masters)
units = Counter(cell.shown for cell in layout.cells.values())
missing = [unit for unit in UNITS if not units[unit]]
if missing:
    fail(TOOL, f"no cells in {', '.join(missing)}; is {arguments.def_file} the final DEF of charente_ce?")
memories = {unescape(cell.name).replace(".u_macro", "").split(".")[-1]: cell for cell in macros(layout, masters)}
if sorted(memories) != ["u_mid0", "u_mid1", "u_mid2", "u_mid3", "u_prof0", "u_prof1", "u_rx"]:
    fail(TOOL, f"macros found: {', '.join(sorted(memories))}")
if not any(net.length for net in layout.nets):
    fail(TOOL, f"{arguments.def_file} has no routed wire")

# drivers and loads; scan connections are left out of the loads, because the chains are stitched by place
outputs_of, inputs_of = connectivity(layout, masters)
driver_of = {}
loads_of = defaultdict(list)
for index, net in enumerate(layout.nets):
    for instance, pin in net.pins:
        cell = layout.cells.get(instance)
        if cell is None:
            continue
        if pin in masters[cell.master].outputs:
            driver_of[index] = cell
        elif pin not in SCAN_PINS:
            loads_of[index].append(cell)

# pins, half-perimeter and the crossing of each signal net
records = []
for index, net in enumerate(layout.nets):
    if net.use != "SIGNAL" or not net.length:
        continue
    points = []
    for instance, pin in net.pins:
        if instance == "PIN":
            if pin in layout.ports:
                points.append(layout.ports[pin])
        elif instance in layout.cells:
            points.append(pin_point(layout.cells[instance], masters, pin))
    if len(points) < 2:
        continue
    box = bounding(points)
    span = box[2] - box[0] + box[3] - box[1]
    reach = net.reach
    crossed = []
    for name, memory in memories.items():
        outline = memory.box
        if cuts(box, outline):
            over = any(overlaps((min(a, c), min(b, d), max(a, c), max(b, d)), outline, MARGIN)
                       for a, b, c, d in net.over)
            crossed.append((name, "over" if over else "round"))
        elif overlaps(box, outline, MARGIN):
            crossed.append((name, "overlap"))
        elif (net.length >= DETOUR * span and net.length - span >= DETOUR_EXCESS
              and overlaps(reach, outline, -NEAR)):
            crossed.append((name, "detour"))
    if crossed:
        records.append((net, index, span, crossed))

print(f"signal nets with routed wire: {sum(1 for net in layout.nets if net.use == 'SIGNAL' and net.length)}")
print(f"overlap: pins' box more than {MARGIN:g} um into the macro; crossing: the macro cuts the pins' box in two; "
      f"detour: routed length at least {DETOUR:g} times and {DETOUR_EXCESS:g} um over the pins' half-perimeter, "
      f"with wire within {NEAR:g} um of the macro")
print()
print(f"{'macro':8} {'overlap':>8} {'crossing':>9} {'over M5':>8} {'round':>6} {'detour':>7} {'longest um':>11}  "
      f"most nets crossing or detouring, between")
for name in sorted(memories):
    kinds = Counter(kind for net, index, span, crossed in records for macro, kind in crossed if macro == name)
    crossing = [(net, index) for net, index, span, crossed in records
                if any(macro == name and kind != "overlap" for macro, kind in crossed)]
    longest = max((net.length for net, index in crossing), default=0.0)
    pairs = sum((joins(index) for net, index in crossing), Counter()).most_common(2)
    print(f"{name:8} {kinds['over'] + kinds['round'] + kinds['overlap']:8d} {kinds['over'] + kinds['round']:9d} "
          f"{kinds['over']:8d} {kinds['round']:6d} {kinds['detour']:7d} {longest:11.0f}  "
          f"{', '.join(f'{a} to {b} {n}' for (a, b), n in pairs)}")
pair = [record for record in records
        if any(m in ("u_prof0", "u_prof1") and k in ("over", "round", "detour") for m, k in record[3])]
crossing_pair = [record for record in pair if any(m.startswith("u_prof") and k in ("over", "round")
                                                  for m, k in record[3])]
overlapping = sum(1 for record in records if any(m in ("u_prof0", "u_prof1") and k != "detour" for m, k in record[3]))
print(f"profile pair, either macro: {overlapping} nets overlap, {len(crossing_pair)} cross, "
      f"{sum(1 for r in crossing_pair if all(k == 'round' for m, k in r[3] if m.startswith('u_prof')))} of them "
      f"round it, and {len(pair) - len(crossing_pair)} more detour near it")


beside = [record for record in records if record not in pair
          and any(m in ("u_prof0", "u_prof1") and k == "overlap" for m, k in record[3])]
for title, chosen in (("longest nets that cross or detour at the profile pair", pair),
                      ("longest nets that overlap the profile pair without crossing it", beside)):
    print()
    print(title)
    print(f"{'net':28} {'routed um':>9} {'pins um':>8} {'ratio':>6}  macros")
    for net, index, span, crossed in sorted(chosen, key=lambda record: -record[0].length)[:LONGEST]:
        driver = driver_of.get(index)
        origin = source(index)
        loads = Counter(cell.unit for cell in sinks(index))
        print(f"{unescape(net.name)[:28]:28} {net.length:9.0f} {span:8.0f} {net.length / span:6.1f}  "
              f"{' '.join(f'{m}:{k}' for m, k in crossed)}")
        print(f"    driver {describe(driver)}" + ("" if origin is driver else f", from {describe(origin)}"))
        print(f"    loads  {', '.join(f'{count} {unit}' for unit, count in loads.most_common())}")

# driver-to-load connections through the layout's buffers; the wire on the way is exact where every net on
# the way has two pins
connections = []
pair_box = (memories["u_prof0"].box[0], memories["u_prof0"].box[1], memories["u_prof1"].box[2],
            memories["u_prof1"].box[3])
for name, cell in layout.cells.items():
    if not transparent(cell) and cell.unit != "macro":
        for index in outputs_of[name]:
            net = layout.nets[index]
            follow(cell, cell.centre(), index, net.length, len(net.pins) == 2, set())
print()
print(f"driver-to-load connections that the profile pair cuts, through the layout's buffers: {len(connections)}, "
      f"{sum(1 for c in connections if c[2])} of them point to point")
print("longest point to point")
print(f"{'driver':46} {'load':46} {'wire um':>8} {'apart um':>8}")
for wire, apart, single, driver, load in sorted((c for c in connections if c[2]), key=lambda c: -c[0])[:LONGEST]:
    print(f"{unescape(driver.name)[:46]:46} {unescape(load.name)[:46]:46} {wire:8.0f} {apart:8.0f}")
    print(f"    {driver.master.replace('sg13g2_', '')} in {driver.unit} to {load.master.replace('sg13g2_', '')} "
          f"in {load.unit}")

# units beside the profile pair
outline = memories["u_prof0"].box
top = memories["u_prof1"].box[3]
print()
print(f"units by side of the profile pair (x from {outline[0]:.0f} um: north of {top:.0f} um, south of "
      f"{outline[1]:.0f} um; west of it); split where north and south each hold {SPLIT_SHARE:.0%} or more")
print(f"{'unit':20} {'cells':>6} {'north':>6} {'south':>6} {'west':>6}  split")
for unit in UNITS:
    if unit in ("clock tree", "added by the layout"):
        continue
    cells = [cell for cell in layout.cells.values() if cell.shown == unit]
    north = sum(1 for cell in cells if cell.centre()[0] >= outline[0] and cell.centre()[1] >= top)
    south = sum(1 for cell in cells if cell.centre()[0] >= outline[0] and cell.centre()[1] <= outline[1])
    split = north >= SPLIT_SHARE * len(cells) and south >= SPLIT_SHARE * len(cells)
    print(f"{unit:20} {len(cells):6d} {north:6d} {south:6d} {len(cells) - north - south:6d}  "
          f"{'split' if split else ''}")

# what crosses the pair, by units
print()
print("nets at the profile pair by source and load units")
print(f"{'from':20} {'to':20} {'crossing or detour':>18} {'overlap only':>13}")
across = Counter()
alongside = Counter()
for records_of, tally in ((pair, across), (beside, alongside)):
    for net, index, span, crossed in records_of:
        tally.update(joins(index).keys())
for start, end in sorted(set(across) | set(alongside), key=lambda key: (-across[key], -alongside[key]))[:TOP_PAIRS]:
    print(f"{start:20} {end:20} {across[start, end]:18d} {alongside[start, end]:13d}")

# traffic between units
centroid = {}
for unit in UNITS:
    cells = [cell for cell in layout.cells.values() if cell.shown == unit]
    centroid[unit] = (sum(c.centre()[0] for c in cells) / len(cells), sum(c.centre()[1] for c in cells) / len(cells))
traffic = Counter()
wire = Counter()
for index, net in enumerate(layout.nets):
    origin = source(index)
    if net.use != "SIGNAL" or origin is None:
        continue
    for unit in set(load.unit for load in sinks(index)) - {origin.unit}:
        if unit in centroid and origin.unit in centroid:
            wire[origin.unit, unit] += net.length
            if not transparent(driver_of[index]):
                traffic[origin.unit, unit] += 1
total = sum(net.length for net in layout.nets if net.use == "SIGNAL")
print()
print(f"unit pairs with the most wire between them, of {total / 1000:.0f} mm of signal wire; "
      f"far where the centroids are {FAR:g} um or more apart (Manhattan)")
print(f"{'from':20} {'to':20} {'nets':>6} {'apart um':>9} {'wire um':>9}")
for (start, end), length in wire.most_common(TOP_PAIRS):
    apart = abs(centroid[start][0] - centroid[end][0]) + abs(centroid[start][1] - centroid[end][1])
    print(f"{start:20} {end:20} {traffic[start, end]:6d} {apart:9.0f} {length:9.0f}  {'far' if apart >= FAR else ''}")
