#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.015
ASPECT = 1.5
ASPECT_TOLERANCE = 0.01
HALO = 10.0
USEFUL_ROW = 30.0
NARROW_CORE = 1700.0
MANUFACTURING_GRID = 0.005
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_PIN_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"
CHAINS = {"clk": range(0, 7), "pclk": range(7, 8)}

ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX"}
INTERFACES = [
    ("rx_", r"^rx_", "west"),
    ("est_", r"^est_", "east"),
    ("prof_", r"^prof_", "east"),
    ("clocks and resets", r"^(clk|rst_n|pclk|presetn)$", "north"),
    ("test", r"^(scan_en|test_mode|scan_in|scan_out)", "north"),
    ("APB", r"^p(sel|enable|write|addr|wdata|rdata|ready|slverr)", "north"),
]


class Failures:
    def __init__(self):
        self.items = []
        self.passed = 0

    def check(self, condition, text):
        if condition:
            self.passed += 1
            print(f"  ok    {text}")
        else:
            self.items.append(text)
            print(f"  MISS  {text}")


def unescape(name):
    return name.replace("\\", "")


def read_lef(paths):
    masters = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            pins = {}
            edges = defaultdict(int)
            height = float(size.group(2)) if size else 0.0
            for pin, pin_body in re.findall(r"PIN (\S+)(.*?)END \1", body, re.S):
                direction = re.search(r"DIRECTION (\w+)", pin_body)
                pins[pin] = direction.group(1) if direction else "INPUT"
                if pin.endswith("!") or "USE POWER" in pin_body or "USE GROUND" in pin_body:
                    continue
                for rect in re.findall(r"RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", pin_body):
                    y1, y2 = float(rect[1]), float(rect[3])
                    if y1 <= 0.5:
                        edges["bottom"] += 1
                    elif y2 >= height - 0.5:
                        edges["top"] += 1
            masters[name] = {
                "size": (float(size.group(1)), height) if size else (0.0, 0.0),
                "pins": pins,
                "pin_edge": max(edges, key=edges.get) if edges else None,
            }
    return masters


def read_def(path):
    text = Path(path).read_text()
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "rows": [], "special_layers": set()}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    design["units"] = int(units.group(1))
    scale = design["units"]
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = [int(value) / scale for value in die.groups()]

    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x = int(row.group(1)), int(row.group(2)), int(row.group(4)), \
            int(row.group(5)), int(row.group(6))
        design["rows"].append((x / scale, y / scale, (x + count_x * step_x) / scale))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = unescape(match.group(1)), match.group(2), match.group(3)
        placed = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", rest)
        design["components"][name] = {
            "master": master,
            "status": placed.group(1) if placed else "UNPLACED",
            "x": int(placed.group(2)) / scale if placed else None,
            "y": int(placed.group(3)) / scale if placed else None,
            "orientation": placed.group(4) if placed else None,
        }

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for entry in section.group(1).split(";\n"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, net, rest = unescape(match.group(1)), unescape(match.group(2)), match.group(3)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", rest)
        placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        design["pins"].setdefault(name, []).append({
            "net": net,
            "layer": layer.group(1) if layer else None,
            "x": int(placed.group(2)) / scale if placed else None,
            "y": int(placed.group(3)) / scale if placed else None,
            "special": "+ SPECIAL" in rest or "USE POWER" in rest or "USE GROUND" in rest,
        })

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if section:
        for entry in section.group(1).split(";"):
            if "PLACEMENT" not in entry:
                continue
            soft = "+ SOFT" in entry or "+ PARTIAL" in entry
            for rect in re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
                design["blockages"].append(([int(value) / scale for value in rect], soft))

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if section:
        design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW|FIXED)\s+(\S+)\s+\d+", section.group(1)))

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    for entry in re.split(r";\s*\n", section.group(1)):
        match = re.search(r"-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2).split("+")[0])
        design["nets"][unescape(match.group(1))] = [(unescape(inst), pin) for inst, pin in connections]
    return design


def read_config(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def facing(master, orientation):
    edge = master["pin_edge"]
    flipped = orientation in ("MX", "R180")
    if edge == "bottom":
        return "north" if flipped else "south"
    if edge == "top":
        return "south" if flipped else "north"
    return None


def on_grid(value):
    return abs(value / MANUFACTURING_GRID - round(value / MANUFACTURING_GRID)) < 1e-6


def inside(box, outer):
    return box[0] >= outer[0] - 1e-6 and box[1] >= outer[1] - 1e-6 and box[2] <= outer[2] + 1e-6 \
        and box[3] <= outer[3] + 1e-6


def overlap(first, second):
    return first[0] < second[2] - 1e-6 and second[0] < first[2] - 1e-6 and first[1] < second[3] - 1e-6 \
        and second[1] < first[3] - 1e-6


def cell_area(design, masters, path):
    area = 0.0
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None:
            sys.exit(f"check_floorplan: no LEF for {component['master']} in {path}")
        if not component["master"].startswith(("sg13g2_fill", "sg13g2_decap")):
            area += master["size"][0] * master["size"][1]
    if area == 0.0:
        sys.exit(f"check_floorplan: no cells in {path}")
    return area


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--cell-usage", required=True, help="synthesis cell usage, for the starting utilization")
    parser.add_argument("--floorplan-def", required=True, help="the floorplan after the scan swap, as global placement starts")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--synchronizers", required=True)
    parser.add_argument("--flow-dir", default="flow")
    args = parser.parse_args()

    for path in [args.def_file, args.floorplan_def, args.config, args.cell_usage, args.synchronizers, *args.lef]:
        if not Path(path).is_file():
            sys.exit(f"check_floorplan: missing input {path}")

    masters = read_lef(args.lef)
    design = read_def(args.def_file)
    settings = read_config(args.config)
    failures = Failures()

    # outline
    print("outline")
    if not design["rows"]:
        sys.exit("check_floorplan: the DEF has no rows")
    core = [min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]),
            max(row[2] for row in design["rows"]), max(row[1] for row in design["rows"]) + 3.78]
    width, height = core[2] - core[0], core[3] - core[1]
    failures.check(abs(width / height - ASPECT) <= ASPECT_TOLERANCE * ASPECT,
                   f"core {width:.2f} x {height:.2f} um, aspect {width / height:.3f} (target {ASPECT:g})")
    failures.check(inside(core, design["die"]), "core inside the die")

    # cells and macros as synthesized, over the core
    synthesized_area = None
    for line in Path(args.cell_usage).read_text().splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[2] == "cells":
            synthesized_area = float(fields[1])
    if synthesized_area is None:
        sys.exit(f"check_floorplan: no cell total in {args.cell_usage}")
    start = synthesized_area / (width * height)
    failures.check(abs(start - UTILIZATION) <= UTILIZATION_TOLERANCE,
                   f"starting utilization {start:.1%} of the core from the synthesized cells and macros (target {UTILIZATION:.0%})")
    swapped_area = cell_area(read_def(args.floorplan_def), masters, args.floorplan_def)
    print(f"  note  utilization {swapped_area / (width * height):.1%} after the scan swap, as global placement starts")
    placed_area = cell_area(design, masters, args.def_file)
    print(f"  note  placed utilization {placed_area / (width * height):.1%}")

    # macros
    print("macros")
    macros = {}
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if component["master"].startswith("RM_IHPSG13_"):
            if master is None:
                sys.exit(f"check_floorplan: no LEF for {component['master']}")
            orientation = ORIENTATIONS.get(component["orientation"], component["orientation"])
            size = master["size"]
            box = [component["x"], component["y"], component["x"] + size[0], component["y"] + size[1]]
            macros[name] = {"box": box, "orientation": orientation, "master": master, "status": component["status"]}
    failures.check(len(macros) == 7, f"{len(macros)} memory macros (7 expected)")

    def find(short):
        found = [name for name in macros if re.search(r"(^|[./])%s([./]|$)" % short, name)]
        if len(found) != 1:
            failures.check(False, f"{short}: {len(found)} macros match")
            return None
        return macros[found[0]]

    narrow = width < NARROW_CORE
    for name, macro in macros.items():
        box = macro["box"]
        failures.check(macro["status"] in ("FIXED", "FIRM", "COVER"), f"{name} fixed ({macro['status']})")
        failures.check(inside(box, core), f"{name} inside the core")
        failures.check(on_grid(box[0]) and on_grid(box[1]), f"{name} on the manufacturing grid")
        failures.check(macro["orientation"] in ("R0", "MX", "MY", "R180"), f"{name} orientation {macro['orientation']}")
    names = list(macros)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            failures.check(not overlap(macros[first]["box"], macros[second]["box"]), f"{first} clear of {second}")

    def placed(short, corner, pins):
        macro = find(short)
        if macro is None:
            return None
        box = macro["box"]
        flush = {
            "west": abs(box[0] - core[0]) < 1e-3, "east": abs(box[2] - core[2]) < 1e-3,
            "south": abs(box[1] - core[1]) < 1e-3, "north": abs(box[3] - core[3]) < 1e-3,
        }
        failures.check(all(flush[edge] for edge in corner), f"{short} flush with the {'-'.join(corner)} core edge")
        face = facing(macro["master"], macro["orientation"])
        failures.check(face == pins, f"{short} pins face {face} ({pins} wanted)")
        return box

    rx = placed("u_rx", ["north", "west"], "south")
    row = [placed(short, ["south"], "north") for short in ("u_mid0", "u_mid1", "u_mid2")]
    if narrow:
        row.append(None)
        mid3 = placed("u_mid3", ["north", "east"], "south")
    else:
        row.append(placed("u_mid3", ["south"], "north"))
        mid3 = None
    if all(row):
        failures.check(all(row[i][2] <= row[i + 1][0] for i in range(len(row) - 1) if row[i + 1]),
                       "midamble row runs west to east")
    high = placed("u_prof1", ["east"], "north")
    low = placed("u_prof0", ["east"], "south")
    if high and low:
        gap = high[1] - low[3]
        failures.check(0 <= gap < USEFUL_ROW, f"u_prof1 over u_prof0 back to back, {gap:.2f} um apart")
        centre = (low[1] + high[3]) / 2
        middle = (core[1] + core[3]) / 2
        failures.check(abs(centre - middle) <= 3.78, f"profile pair centred on the core height ({centre - middle:+.2f} um)")

    # halos and channels
    print("keep-outs")
    hard = [box for box, soft in design["blockages"] if not soft]

    def covered(region):
        # a region is covered when a grid of points over it lies in hard blockages
        steps = 8
        for i in range(steps + 1):
            for j in range(steps + 1):
                x = region[0] + (region[2] - region[0]) * i / steps
                y = region[1] + (region[3] - region[1]) * j / steps
                if not any(box[0] - 1e-3 <= x <= box[2] + 1e-3 and box[1] - 1e-3 <= y <= box[3] + 1e-3
                           for box in hard):
                    return False
        return True

    keepouts = []
    for name, macro in macros.items():
        box = macro["box"]
        halo = [max(box[0] - HALO, core[0]), max(box[1] - HALO, core[1]),
                min(box[2] + HALO, core[2]), min(box[3] + HALO, core[3])]
        keepouts.append(halo)
        failures.check(covered(halo), f"{name} halo of {HALO:g} um is a hard placement blockage")
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = macros[first]["box"], macros[second]["box"]
            if a[0] > b[0]:
                a, b = b, a
            low_y, high_y = max(a[1], b[1]), min(a[3], b[3])
            if high_y > low_y and 0 < b[0] - a[2] < 2 * HALO + USEFUL_ROW:
                region = [a[2], low_y, b[0], high_y]
                keepouts.append(region)
                failures.check(covered(region), f"channel {first} to {second} blocked")
            a, b = macros[first]["box"], macros[second]["box"]
            if a[1] > b[1]:
                a, b = b, a
            low_x, high_x = max(a[0], b[0]), min(a[2], b[2])
            if high_x > low_x and 0 < b[1] - a[3] < 2 * HALO + USEFUL_ROW:
                region = [low_x, a[3], high_x, b[1]]
                keepouts.append(region)
                failures.check(covered(region), f"channel {first} to {second} blocked")
    intruders = []
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if component["master"].startswith("RM_IHPSG13_") or master is None or component["x"] is None:
            continue
        box = [component["x"], component["y"], component["x"] + master["size"][0], component["y"] + master["size"][1]]
        if any(overlap(box, region) for region in keepouts):
            intruders.append(name)
    failures.check(not intruders, f"no cell in a halo or channel ({len(intruders)} found{': ' + intruders[0] if intruders else ''})")

    # pins by interface
    print("pins")
    die = design["die"]

    def edge_of(pin):
        if pin["x"] is None:
            return "unplaced"
        if abs(pin["x"] - die[0]) < 1.0:
            return "west"
        if abs(pin["x"] - die[2]) < 1.0:
            return "east"
        if abs(pin["y"] - die[1]) < 1.0:
            return "south"
        if abs(pin["y"] - die[3]) < 1.0:
            return "north"
        return "inside"

    signal_pins = {name: shapes[0] for name, shapes in design["pins"].items() if not shapes[0]["special"]}
    claimed = set()
    for label, pattern, edge in INTERFACES:
        members = [name for name in signal_pins if re.search(pattern, name)]
        claimed.update(members)
        wrong = [name for name in members if edge_of(signal_pins[name]) != edge]
        failures.check(members and not wrong,
                       f"{label}: {len(members)} pins on the {edge} edge{' (off: ' + ', '.join(wrong[:4]) + ')' if wrong else ''}")
        if not members or wrong:
            continue
        along = [signal_pins[name]["y"] if edge in ("west", "east") else signal_pins[name]["x"] for name in members]
        if label == "rx_" and rx and row[0]:
            failures.check(min(along) >= row[0][3] and max(along) <= rx[1], "rx_ pins below u_rx, above the midamble row")
        if label == "est_" and high:
            limit = mid3[1] if mid3 else core[3]
            failures.check(min(along) >= high[3] and max(along) <= limit, "est_ pins above the profile pair")
        if label == "prof_" and low:
            failures.check(max(along) <= low[1], "prof_ pins below the profile pair")
        if edge == "north" and rx:
            limit = mid3[0] if mid3 else core[2]
            failures.check(min(along) >= rx[2] and max(along) <= limit, f"{label} pins between u_rx and the east corner")
    failures.check(claimed == set(signal_pins),
                   f"every signal pin on an interface ({', '.join(sorted(set(signal_pins) - claimed)[:4]) or 'none left'})")
    layers = {pin["layer"] for pin in signal_pins.values()}
    failures.check(layers <= set(SIGNAL_LAYERS), f"signal pins on {', '.join(sorted(str(layer) for layer in layers))}")
    supply = [shape for shapes in design["pins"].values() for shape in shapes if shape["special"]]
    failures.check(supply and all(shape["layer"] == SUPPLY_PIN_LAYER for shape in supply),
                   f"{len(supply)} supply pin shapes, all on {SUPPLY_PIN_LAYER}")

    # routing layers
    print("routing layers")
    low_layer, high_layer = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    failures.check(low_layer in SIGNAL_LAYERS and high_layer == SIGNAL_LAYERS[-1],
                   f"signal routing {low_layer} to {high_layer} in the flow settings")
    fastroute = Path(args.flow_dir) / "fastroute.tcl"
    ranges = re.findall(r"set_routing_layers\s+.*?-signal\s+(\S+)-(\S+)", fastroute.read_text()) if fastroute.is_file() else []
    failures.check(ranges and all(a in SIGNAL_LAYERS and b in SIGNAL_LAYERS for a, b in ranges),
                   f"router layers {ranges} within {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}")
    grid_script = Path(args.flow_dir) / "pdn.tcl"
    failures.check(grid_script.is_file() and CHIP_LAYER not in grid_script.read_text(),
                   f"{CHIP_LAYER} left out of the power grid script")
    failures.check(CHIP_LAYER not in design["special_layers"], f"no supply wire on {CHIP_LAYER}")

    # scan chains
    print("scan")
    components = design["components"]
    drivers = {}
    loads = defaultdict(list)
    pin_nets = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                pin_nets[pin] = net
                continue
            component = components.get(inst)
            master = masters.get(component["master"]) if component else None
            direction = master["pins"].get(pin, "INPUT") if master else "INPUT"
            if direction == "OUTPUT":
                drivers[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))
    net_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net

    flops = {name for name, component in components.items() if component["master"].startswith("sg13g2_sdf")}
    plain = [name for name, component in components.items() if re.match(r"sg13g2_(df|dlh|dll)", component["master"])]
    failures.check(not plain, f"every flip-flop is a scan flip-flop ({len(plain)} plain, {len(flops)} scan)")

    def clock_source(net, depth=0):
        if depth > 64:
            return None
        if net in pin_nets.values():
            ports = [pin for pin, pin_net in pin_nets.items() if pin_net == net]
            return ports[0]
        driver = drivers.get(net)
        if driver is None:
            return None
        master = components[driver[0]]["master"]
        if "gcp" in master:
            return clock_source(net_of.get((driver[0], "CLK")), depth + 1)
        if re.match(r"sg13g2_(buf|inv|dlygate4sd\d)_", master):
            return clock_source(net_of.get((driver[0], "A")), depth + 1)
        return None

    def follow(net, inverted=False, depth=0):
        # scan data passes buffers, hold delay cells and inverters on its way to the next SCD or port
        found = []
        if depth > 32:
            return found
        for inst, pin in loads.get(net, []):
            master = components[inst]["master"]
            if inst in flops and pin == "SCD":
                found.append(("flop", inst, inverted))
            elif re.match(r"sg13g2_(buf|dlygate4sd\d)_", master) and pin == "A":
                found += follow(net_of.get((inst, "X")), inverted, depth + 1)
            elif re.match(r"sg13g2_inv_", master) and pin == "A":
                found += follow(net_of.get((inst, "Y")), not inverted, depth + 1)
        for port, port_net in pin_nets.items():
            if port_net == net and port.startswith("scan_out"):
                found.append(("port", port, inverted))
        return found

    synchronizers = [line.strip() for line in Path(args.synchronizers).read_text().splitlines() if line.strip()]
    failures.check(bool(synchronizers), f"{len(synchronizers)} synchronizer instances listed")

    def first_stage(inst):
        path = next((path for path in synchronizers if inst.startswith(path + "/")), None)
        if path is None:
            return False
        driver = drivers.get(net_of.get((inst, "D")))
        return not (driver and driver[0] in flops and driver[0].startswith(path + "/"))

    seen = set()
    for domain, indexes in CHAINS.items():
        for index in indexes:
            net = pin_nets.get(f"scan_in[{index}]")
            chain = []
            end = None
            inversions = 0
            steps = follow(net) if net else []
            while steps:
                if len(steps) != 1:
                    failures.check(False, f"chain {index} forks after {len(chain)} flip-flops")
                    break
                kind, name, inverted = steps[0]
                inversions += inverted
                if kind == "port":
                    end = name
                    break
                if name in seen or len(chain) > len(flops):
                    failures.check(False, f"chain {index} runs into a loop")
                    break
                chain.append(name)
                seen.add(name)
                steps = follow(net_of.get((name, "Q")))
            failures.check(end == f"scan_out[{index}]" and chain,
                           f"chain {index}: scan_in[{index}] to {end}, {len(chain)} flip-flops, {inversions} links inverted")
            others = [name for name in chain if clock_source(net_of.get((name, "CLK"))) != domain]
            failures.check(not others, f"chain {index} holds only {domain} flip-flops"
                           + (f" ({others[0]} is not)" if others else ""))
            if chain:
                failures.check(not first_stage(chain[-1]), f"chain {index} ends on {chain[-1]}, no synchronizer first stage")
    # the scan enable reaches every SCE through a tree of buffers within the fanout limit
    tree_nets = [pin_nets.get("scan_en")]
    reached = 0
    widest = 0
    while tree_nets:
        net = tree_nets.pop()
        net_loads = loads.get(net, [])
        widest = max(widest, len(net_loads))
        for inst, pin in net_loads:
            master = components[inst]["master"]
            if pin == "SCE":
                reached += 1
            elif re.match(r"sg13g2_(buf|inv|dlygate4sd\d)_", master) and pin == "A":
                tree_nets.append(net_of.get((inst, "Y" if "inv" in master else "X")))
    enables = len(flops) + sum(1 for component in components.values() if "gcp" in component["master"])
    failures.check(reached >= enables and widest <= 8,
                   f"scan_en tree reaches {reached} of {enables} SCE pins, at most {widest} loads a net")

    missing = flops - seen
    failures.check(not missing, f"every scan flip-flop on a chain ({len(missing)} left out)")

    print(f"{failures.passed} passed, {len(failures.items)} failed")
    if failures.items:
        sys.exit(1)


if __name__ == "__main__":
    main()
