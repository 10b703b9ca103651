"""Final DEF read into cells, nets and the RTL unit of every standard cell."""

import glob
import os
import re
import sys
from collections import Counter, defaultdict

# units in legend order; a unit named here must have cells in the layout
UNITS = [
    "lane 0", "lane 1", "register file", "sequencer", "solver reciprocal",
    "builder", "normalizer", "loader", "smoother", "intake", "output", "APB",
    "slot control", "midamble store", "memory test", "memory wrappers", "reset synchronizers",
    "clock tree", "added by the layout",
]

PREFIXES = [
    (r"u_solver\.g_lane\[(\d+)\]\.", "lane {}"),
    (r"u_solver\.g_entry\[", "register file"),
    (r"u_solver\.u_recip\.", "solver reciprocal"),
    (r"u_solver\.", "sequencer"),
    (r"u_builder\.", "builder"),
    (r"u_normalizer\.", "normalizer"),
    (r"u_loader\.", "loader"),
    (r"u_smoother\.", "smoother"),
    (r"u_intake\.", "intake"),
    (r"u_output\.", "output"),
    (r"u_apb\.", "APB"),
    (r"u_slot\.", "slot control"),
    (r"u_midamble\.", "midamble store"),
    (r"u_memory_test\.", "memory test"),
    (r"u_(rx|prof0|prof1)\.", "memory wrappers"),
    (r"u_\w+_reset/(rebuffer|fanout|load_slew)", "added by the layout"),
    (r"u_\w+_reset/", "reset synchronizers"),
    (r"core_reset_clear_mux_", "reset synchronizers"),
    (r"(clkbuf|clk_memory|clk_register_delay)", "clock tree"),
    (r"(rebuffer|hold|remap|load_slew|fanout|max_cap|input|output)\d|ANTENNA_", "added by the layout"),
]
PREFIX_PATTERN = [(re.compile(pattern), unit) for pattern, unit in PREFIXES]

# cells that synthesis named only by number, and logic that the layout restructured
GENERIC = re.compile(r"^(_\d+_|remap\d+)$")
FILL = re.compile(r"FILLER_")
TRANSPARENT = re.compile(r"sg13g2_(buf|inv|dlygate)")


def default_lefs():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
    sram = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    return [os.path.join(platform, "sg13g2_stdcell.lef")] + sorted(glob.glob(os.path.join(sram, "*_256x32_*.lef")))


def fail(tool, message):
    print(f"{tool}: FAIL: {message}")
    sys.exit(1)


def unescape(name):
    return name.replace("\\", "")


class Master:
    def __init__(self, width, height, kind):
        self.width = width
        self.height = height
        self.kind = kind
        self.outputs = set()
        self.pins = {}


def read_lef(tool, paths):
    masters = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(tool, f"cannot read {path}: {error.strerror}")
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"\bCLASS\s+(\w+)", body)
            if not size or not kind:
                fail(tool, f"{path}: {name} has no SIZE or CLASS")
            master = Master(float(size.group(1)), float(size.group(2)), kind.group(1))
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                if re.search(r"DIRECTION\s+OUTPUT", pin_body):
                    master.outputs.add(pin)
                rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin_body)
                if rect and master.kind == "BLOCK":
                    left, bottom, right, top = map(float, rect.groups())
                    master.pins[pin] = ((left + right) / 2, (bottom + top) / 2)
            masters[name] = master
    if not masters:
        fail(tool, "no LEF masters read")
    return masters


class Cell:
    __slots__ = ("name", "master", "box", "orient", "unit", "shown")

    def __init__(self, name, master, box, orient):
        self.name = name
        self.master = master
        self.box = box
        self.orient = orient
        self.unit = None
        self.shown = None

    def centre(self):
        left, bottom, right, top = self.box
        return (left + right) / 2, (bottom + top) / 2


class Net:
    __slots__ = ("name", "use", "pins", "length", "over", "reach")

    def __init__(self, name, use):
        self.name = name
        self.use = use
        self.pins = []
        self.length = 0.0
        self.over = []
        self.reach = None


class Layout:
    def __init__(self):
        self.die = None
        self.cells = {}
        self.ports = {}
        self.nets = []
        self.fill = 0


POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def place(master, x, y, orient):
    if orient in ("N", "S", "FN", "FS"):
        return (x, y, x + master.width, y + master.height)
    if orient in ("E", "W", "FE", "FW"):
        return (x, y, x + master.height, y + master.width)
    raise ValueError(orient)


def pin_point(cell, masters, pin):
    master = masters[cell.master]
    if pin not in master.pins:
        return cell.centre()
    px, py = master.pins[pin]
    left, bottom, right, top = cell.box
    orient = cell.orient
    if orient == "S":
        px, py = master.width - px, master.height - py
    elif orient == "FN":
        px = master.width - px
    elif orient == "FS":
        py = master.height - py
    return left + px, bottom + py


def read_def(tool, path, masters, routes=False, wire_layer=None):
    """Cells, ports and nets; with routes, each net's routed length, the extent of its wire and its segments
    on wire_layer."""
    if not os.path.isfile(path):
        fail(tool, f"no DEF at {path}")
    layout = Layout()
    scale = None
    section = None
    net = None
    body = False
    pending = ""
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    scale = float(text.split()[3])
                elif text.startswith("DIEAREA") and scale:
                    numbers = [int(value) / scale for value in re.findall(r"-?\d+", text)]
                    layout.die = tuple(numbers[:4])
                elif text.startswith("COMPONENTS"):
                    section = "COMPONENTS"
                elif text.startswith("PINS"):
                    section = "PINS"
                elif re.match(r"NETS\s", text):
                    section = "NETS"
                continue
            if text.startswith("END " + section):
                section = None
                continue

            if section == "COMPONENTS":
                if text.startswith("- "):
                    pending = text
                elif pending:
                    pending += " " + text
                if not pending.endswith(";"):
                    continue
                text, pending = pending, ""
                fields = text.split()
                name, master_name = fields[1], fields[2]
                if FILL.match(name):
                    layout.fill += 1
                    continue
                if master_name not in masters:
                    fail(tool, f"{name}: master {master_name} is in no LEF")
                where = re.search(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", text)
                if not where:
                    fail(tool, f"{name} is not placed")
                master = masters[master_name]
                x, y = int(where.group(1)) / scale, int(where.group(2)) / scale
                try:
                    box = place(master, x, y, where.group(3))
                except ValueError:
                    fail(tool, f"{name}: orientation {where.group(3)} not handled")
                layout.cells[name] = Cell(name, master_name, box, where.group(3))

            elif section == "PINS":
                if text.startswith("- "):
                    port = text.split()[1]
                where = re.search(r"(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                if where:
                    layout.ports[port] = (int(where.group(1)) / scale, int(where.group(2)) / scale)

            elif section == "NETS":
                if text.startswith("- "):
                    fields = text.split(None, 2)
                    net = Net(fields[1], "SIGNAL")
                    layout.nets.append(net)
                    body = True
                    text = fields[2] if len(fields) > 2 else ""
                if net is None:
                    continue
                if body:
                    head, plus, tail = text.partition("+")
                    net.pins.extend(CONNECTION.findall(head))
                    if plus:
                        body = False
                        text = plus + tail
                if not body:
                    use = re.search(r"\+\s*USE\s+(\w+)", text)
                    if use:
                        net.use = use.group(1)
                    if routes and (text.startswith("NEW") or "ROUTED" in text):
                        route = text.split("ROUTED", 1)[-1].split()
                        layer = route[0] if route[0] != "NEW" else route[1]
                        points = POINT.findall(text)
                        previous = None
                        for x, y in points:
                            x = previous[0] if x == "*" else int(x)
                            y = previous[1] if y == "*" else int(y)
                            um = (x / scale, y / scale)
                            reach = net.reach or um + um
                            net.reach = (min(reach[0], um[0]), min(reach[1], um[1]),
                                         max(reach[2], um[0]), max(reach[3], um[1]))
                            if previous:
                                net.length += (abs(x - previous[0]) + abs(y - previous[1])) / scale
                                if layer == wire_layer:
                                    net.over.append((previous[0] / scale, previous[1] / scale, x / scale, y / scale))
                            previous = (x, y)
                if text.endswith(";"):
                    net = None
    if scale is None or layout.die is None:
        fail(tool, f"{path}: no UNITS or DIEAREA")
    if not layout.cells or not layout.nets:
        fail(tool, f"{path}: no placed components or no nets")
    layout.nets = [net for net in layout.nets if net.use in ("SIGNAL", "CLOCK")]
    return layout


def unit_by_name(name):
    plain = unescape(name)
    for pattern, unit in PREFIX_PATTERN:
        found = pattern.match(plain)
        if found:
            return unit.format(*found.groups())
    return None


def macros(layout, masters):
    return sorted((cell for cell in layout.cells.values() if masters[cell.master].kind == "BLOCK"),
                  key=lambda cell: cell.name)


def transparent(cell):
    return cell.unit == "added by the layout" and TRANSPARENT.match(cell.master) is not None


def connectivity(layout, masters):
    """Signal nets on the output pins and on the input pins of every cell, as indexes into layout.nets."""
    outputs_of = defaultdict(list)
    inputs_of = defaultdict(list)
    for index, net in enumerate(layout.nets):
        if net.use != "SIGNAL":
            continue
        for instance, pin in net.pins:
            cell = layout.cells.get(instance)
            if cell is None:
                continue
            if pin in masters[cell.master].outputs:
                outputs_of[instance].append(index)
            else:
                inputs_of[instance].append(index)
    return outputs_of, inputs_of


def assign_units(tool, layout, masters):
    """Unit of every standard cell: by name, and for generic names by the registers that the cell feeds.

    A cell named only by number takes the unit that most of its loads belong to, working back from the named
    registers one level at a time, because synthesis places the logic of a module in front of the module's own
    registers. Cells that feed only ports or macros take the unit of their drivers instead. Buffers and
    inverters that the layout added are looked through.
    """
    unknown = []
    for cell in layout.cells.values():
        if masters[cell.master].kind == "BLOCK":
            cell.unit = "macro"
            continue
        name_unit = unit_by_name(cell.name)
        plain = unescape(cell.name)
        if GENERIC.match(plain):
            unknown.append(cell)
            cell.shown = "added by the layout" if plain.startswith("remap") else None
        elif name_unit is None:
            fail(tool, f"{plain} belongs to no unit of charente_ce")
        else:
            cell.unit = name_unit
            cell.shown = name_unit

    # logical nets through the layout's buffers
    outputs_of, inputs_of = connectivity(layout, masters)
    parent = {}

    def root(index):
        while parent.get(index, index) != index:
            parent[index] = parent.get(parent[index], parent[index])
            index = parent[index]
        return index

    for name, cell in layout.cells.items():
        if transparent(cell):
            for output in outputs_of[name]:
                for driven in inputs_of[name]:
                    parent[root(output)] = root(driven)

    drivers = defaultdict(list)
    loads = defaultdict(list)
    for name, cell in layout.cells.items():
        if transparent(cell):
            continue
        for index in outputs_of[name]:
            drivers[root(index)].append(cell)
        for index in inputs_of[name]:
            loads[root(index)].append(cell)

    def vote(indexes, side):
        tally = Counter()
        for index in indexes:
            for other in side[root(index)]:
                if other.unit not in (None, "macro", "clock tree", "added by the layout"):
                    tally[other.unit] += 1
        if not tally:
            return None
        best = max(tally.values())
        return min(unit for unit, count in tally.items() if count == best)

    # back from the registers first, then forward for logic that feeds only ports and macros
    for pins_of, side in ((outputs_of, loads), (inputs_of, drivers)):
        pending = unknown
        while pending:
            decided = [(cell, vote(pins_of[cell.name], side)) for cell in pending]
            decided = [(cell, unit) for cell, unit in decided if unit]
            if not decided:
                break
            for cell, unit in decided:
                cell.unit = unit
            pending = [cell for cell in pending if cell.unit is None]
        unknown = pending

    for cell in layout.cells.values():
        if cell.unit is None:
            cell.unit = "unassigned"
        if cell.shown is None:
            cell.shown = cell.unit
    return len(unknown)
