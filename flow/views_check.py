#!/usr/bin/env python3
"""Sanity checks of the hand-off views against the final DEF."""
import argparse
import re
import sys
from pathlib import Path

MEMORIES = ["u_mid0", "u_mid1", "u_mid2", "u_mid3", "u_rx", "u_prof0", "u_prof1"]
STREAM_INPUTS = re.compile(r"(rx_valid|rx_last|rx_data\[\d+\]|est_ready|prof_valid|prof_noise|prof_data\[\d+\]"
                           r"|prof_cell\[\d+\]|prof_bin\[\d+\])$")
STREAM_OUTPUTS = re.compile(r"(rx_ready|est_valid|est_data\[\d+\]|est_cell\[\d+\]|est_ant|est_bin\[\d+\]|prof_ready)$")


FAST_SHARE = 0.9


class CheckError(Exception):
    pass


def read_def(path):
    """Die size in microns and the ports with their direction and layers, from the DEF's header and PINS."""
    units = None
    die = None
    ports = {}
    current = None
    in_pins = False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                die = numbers
            elif words[0] == "PINS":
                in_pins = True
            elif in_pins and words[:2] == ["END", "PINS"]:
                break
            elif in_pins and words[0] == "-":
                current = words[1]
                direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None
                ports.setdefault(current, {"direction": direction, "layers": set()})
            if in_pins and current and "LAYER" in words:
                ports[current]["layers"].add(words[words.index("LAYER") + 1])
    if units is None or die is None or len(die) != 4:
        raise CheckError(f"{path}: no UNITS or DIEAREA")
    if not ports:
        raise CheckError(f"{path}: no PINS")
    size = ((die[2] - die[0]) / units, (die[3] - die[1]) / units)
    return size, ports


def read_lef(path, design):
    macro = None
    size = None
    pins = {}
    obstructions = set()
    section = None
    current = None
    with open(path) as stream:
        for line in stream:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and section is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                section, current = "pin", words[1]
                pins[current] = {"direction": None, "layers": set(), "rects": 0}
            elif words[0] == "OBS":
                section = "obs"
            elif words[0] == "END" and len(words) > 1 and section == "pin" and words[1] == current:
                section, current = None, None
            elif words[0] == "END" and len(words) == 1 and section == "obs":
                section = None
            elif section == "pin" and words[0] == "DIRECTION":
                pins[current]["direction"] = words[1]
            elif section == "pin" and words[0] == "LAYER":
                pins[current]["layers"].add(words[1])
            elif section == "pin" and words[0] in ("RECT", "POLYGON"):
                pins[current]["rects"] += 1
            elif section == "obs" and words[0] == "LAYER":
                obstructions.add(words[1])
    if macro != design:
        raise CheckError(f"{path}: macro {macro}, not {design}")
    if size is None:
        raise CheckError(f"{path}: no SIZE")
    return size, pins, obstructions


def check_lef(path, design, die, ports):
    size, pins, obstructions = read_lef(path, design)
    faults = []
    if abs(size[0] - die[0]) > 0.001 or abs(size[1] - die[1]) > 0.001:
        faults.append(f"size {size[0]} by {size[1]} um, the DEF's die is {die[0]} by {die[1]} um")
    for name, port in sorted(ports.items()):
        pin = pins.get(name)
        if pin is None:
            faults.append(f"no PIN {name}")
        elif pin["rects"] == 0:
            faults.append(f"PIN {name} has no shape")
        elif pin["layers"] != port["layers"]:
            faults.append(f"PIN {name} on {sorted(pin['layers'])}, in the DEF on {sorted(port['layers'])}")
        elif pin["direction"] != port["direction"]:
            faults.append(f"PIN {name} is {pin['direction']}, in the DEF {port['direction']}")
    for name in sorted(set(pins) - set(ports)):
        faults.append(f"PIN {name} is no port of the DEF")
    if not obstructions:
        faults.append("no obstruction")
    layers = ", ".join(sorted(obstructions))
    return faults, f"lef: {len(pins)} pins, {size[0]} by {size[1]} um, obstructions on {layers}"


def parse_liberty(text):
    """Groups as (kind, name, attributes, children); simple and complex attributes as lists of strings."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    position = 0

    def group(kind, name):
        nonlocal position
        attributes = {}
        children = []
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return (kind, name, attributes, children)
            key = token
            position += 1
            if tokens[position] == ":":
                value = tokens[position + 1]
                position += 2
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                attributes.setdefault(key, []).append(value.strip('"'))
            elif tokens[position] == "(":
                end = tokens.index(")", position)
                arguments = [token.strip('"') for token in tokens[position + 1:end] if token != ","]
                position = end + 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    children.append(group(key, arguments[0] if arguments else ""))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    attributes.setdefault(key, []).append(arguments)
            else:
                raise CheckError(f"unparsed Liberty at token {position}: {key} {tokens[position]}")
        raise CheckError("Liberty ends inside a group")

    while position < len(tokens) and tokens[position] != "library":
        position += 1
    if position + 4 >= len(tokens):
        raise CheckError("no library group")
    name = tokens[position + 2].strip('"')
    position += 5
    return group("library", name)


def first_value(table):
    values = table[2].get("values")
    if not values:
        raise CheckError(f"table {table[0]} without values")
    return float(values[0][0].split(",")[0])


def read_liberty(path, design):
    try:
        library = parse_liberty(Path(path).read_text())
    except (IndexError, ValueError) as error:
        raise CheckError(f"{path}: unparsed Liberty ({error})")
    cells = [child for child in library[3] if child[0] == "cell"]
    if len(cells) != 1 or cells[0][1] != design:
        raise CheckError(f"{path}: no single cell {design}")
    pins = {}

    def collect(groups):
        for child in groups:
            if child[0] == "pin":
                pins[child[1]] = child
            elif child[0] == "bus":
                collect(child[3])

    collect(cells[0][3])
    voltage = float(library[2].get("nom_voltage", ["nan"])[0])
    return pins, voltage


def arcs(pin, related, kinds):
    return [child for child in pin[3] if child[0] == "timing"
            and child[2].get("related_pin", [""])[0] == related and child[2].get("timing_type", [""])[0] in kinds]


def table_first(arc, names, pick=max):
    found = [first_value(child) for child in arc[3] if child[0] in names]
    if not found:
        raise CheckError(f"arc of type {arc[2].get('timing_type')} has none of {names}")
    return pick(found)


def check_liberty(path, design, ports, voltage):
    pins, library_voltage = read_liberty(path, design)
    faults = []
    if abs(library_voltage - voltage) > 1e-6:
        faults.append(f"nominal voltage {library_voltage} V, not the corner's {voltage} V")
    signals = {name: port for name, port in ports.items() if name not in ("VDD", "VSS")}
    for name in sorted(signals):
        if name not in pins:
            faults.append(f"no pin {name}")
    for name in sorted(set(pins) - set(signals)):
        faults.append(f"pin {name} is no port of the DEF")
    clock = pins.get("clk")
    if clock is None or clock[2].get("clock", ["false"])[0] != "true":
        faults.append("clk is no clock pin")
    figures = {"output": {}, "setup": {}, "hold": {}}
    for name in sorted(signals):
        if name not in pins:
            continue
        if STREAM_INPUTS.match(name):
            setup = arcs(pins[name], "clk", ("setup_rising",))
            hold = arcs(pins[name], "clk", ("hold_rising",))
            if not setup or not hold:
                faults.append(f"{name} lacks a setup or hold arc to clk")
                continue
            figures["setup"][name] = max(table_first(arc, ("rise_constraint", "fall_constraint")) for arc in setup)
            figures["hold"][name] = max(table_first(arc, ("rise_constraint", "fall_constraint")) for arc in hold)
        elif STREAM_OUTPUTS.match(name):
            output = arcs(pins[name], "clk", ("rising_edge",))
            if not output:
                faults.append(f"{name} has no clock-to-output arc from clk")
                continue
            figures["output"][name] = max(table_first(arc, ("cell_rise", "cell_fall")) for arc in output)
    clocks = {}
    for name, pin in pins.items():
        if pin[2].get("clock", ["false"])[0] != "true":
            continue
        clocks[name] = {}
        for kind, pick in (("min_clock_tree_path", min), ("max_clock_tree_path", max)):
            found = arcs(pin, "", (kind,))
            if found:
                clocks[name][kind] = table_first(found[0], ("cell_rise", "cell_fall"), pick)
        period = arcs(pin, name, ("minimum_period",))
        if period:
            clocks[name]["minimum_period"] = table_first(period[0], ("rise_constraint", "fall_constraint"))
    if not figures["output"] or not figures["setup"]:
        faults.append("no stream port has its arcs")
    return faults, figures, clocks


def check_netlist(path, design, power):
    text = Path(path).read_text()
    faults = []
    if not re.search(rf"^module {design}\b", text, re.M):
        faults.append(f"no module {design}")
    instances = re.findall(r"^\s*(RM_IHPSG13_\w+)\s+(\\?\S+)\s*\(", text, re.M)
    found = {}
    for master, name in instances:
        parts = name.lstrip("\\").split(".")
        for memory in MEMORIES:
            if memory in parts:
                found.setdefault(memory, []).append(master)
    for memory in MEMORIES:
        if len(found.get(memory, [])) != 1:
            faults.append(f"{len(found.get(memory, []))} macro instances under {memory}")
    if len(instances) != len(MEMORIES):
        faults.append(f"{len(instances)} memory instances, not {len(MEMORIES)}")
    fill = len(re.findall(r"^\s*sg13g2_(fill|decap)_\d+\s", text, re.M))
    if fill:
        faults.append(f"{fill} fill instances")
    cells = len(re.findall(r"^\s*sg13g2_\w+\s+\S+\s*\(", text, re.M))
    if power and not re.search(r"\.VDD\(VDD\)", text):
        faults.append("no supply connections")
    return faults, f"{Path(path).name}: {cells} cells, {len(instances)} memories"


def check_spef(path, design):
    with open(path) as stream:
        head = stream.read(4096)
    faults = []
    if not head.startswith("*SPEF"):
        faults.append("no SPEF header")
    if f'*DESIGN "{design}"' not in head:
        faults.append(f"not the design {design}")
    return faults


def check_sdc(path):
    text = Path(path).read_text()
    faults = []
    for pattern, label in ((r"create_clock -name clk -period 7\.512", "clk at 7.512 ns"),
                           (r"create_clock -name pclk -period 20\.0", "pclk at 20 ns"),
                           (r"set_case_analysis 0 \[get_ports \{scan_en\}\]", "scan_en held at 0"),
                           (r"set_case_analysis 0 \[get_ports \{test_mode\}\]", "test_mode held at 0"),
                           (r"set_propagated_clock \[get_clocks \{clk\}\]", "clk propagated")):
        if not re.search(pattern, text):
            faults.append(f"no {label}")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="folder of the views")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--design", default="charente_ce")
    parser.add_argument("--slow", default="slow_1p08V_125C:1.08", help="slow corner and its voltage")
    parser.add_argument("--fast", default="fast_1p32V_m40C:1.32", help="fast corner and its voltage")
    parser.add_argument("--spef-corners", nargs="+", default=["slow_1p08V_125C", "fast_1p32V_m40C"])
    parser.add_argument("--result")
    args = parser.parse_args()

    views = Path(args.views)
    design = args.design
    faults = []
    lines = []

    def run(label, action):
        try:
            found = action()
        except (OSError, CheckError) as error:
            faults.append(f"{label}: {error}")
            return None
        return found

    layout = run("def", lambda: read_def(args.def_file))
    if layout is None:
        print("\n".join(f"views: FAIL: {fault}" for fault in faults))
        sys.exit(1)
    die, ports = layout

    gds = views / f"{design}.gds"
    if not gds.is_file() or gds.stat().st_size == 0:
        faults.append(f"gds: no {gds}")

    found = run("lef", lambda: check_lef(views / f"{design}.lef", design, die, ports))
    if found:
        faults += [f"lef: {fault}" for fault in found[0]]
        lines.append(found[1])

    corners = {}
    for label, setting in (("slow", args.slow), ("fast", args.fast)):
        corner, voltage = setting.split(":")
        path = views / f"{design}_{corner}.lib"
        found = run(f"liberty {corner}", lambda: check_liberty(path, design, ports, float(voltage)))
        if found:
            faults += [f"liberty {corner}: {fault}" for fault in found[0]]
            corners[label] = (corner, found[1], found[2])

    # The fast corner's cells take about half the slow corner's time, so a fast figure above nine tenths of the
    # slow one is a slow delay. A session with both corners loaded wrote the slow minimum periods into the fast
    # view, and nothing else.
    if len(corners) == 2:
        slow, fast = corners["slow"][1], corners["fast"][1]
        for name in sorted(set(slow["output"]) & set(fast["output"])):
            if not fast["output"][name] < FAST_SHARE * slow["output"][name]:
                faults.append(f"liberty: {name} clock-to-output {fast['output'][name]:.3f} ns fast, not under "
                              f"{FAST_SHARE} of {slow['output'][name]:.3f} ns slow")
        slow, fast = corners["slow"][2], corners["fast"][2]
        for name in sorted(set(slow) & set(fast)):
            for kind in sorted(set(slow[name]) & set(fast[name])):
                if not fast[name][kind] < FAST_SHARE * slow[name][kind]:
                    faults.append(f"liberty: {name} {kind} {fast[name][kind]:.3f} ns fast, not under "
                                  f"{FAST_SHARE} of {slow[name][kind]:.3f} ns slow")
        for label in ("slow", "fast"):
            corner, figures, clocks = corners[label]
            output = figures["output"].get("est_valid")
            setup = figures["setup"].get("rx_valid")
            hold = figures["hold"].get("rx_valid")
            lines.append(f"liberty {corner}: est_valid clock-to-output {output:.3f} ns, rx_valid setup {setup:.3f} ns "
                         f"and hold {hold:.3f} ns, zero slew and least load"
                         if None not in (output, setup, hold) else f"liberty {corner}: no est_valid or rx_valid arcs")
            for name, tree in sorted(clocks.items()):
                lines.append(f"liberty {corner}: {name} tree {tree.get('min_clock_tree_path', float('nan')):.3f} to "
                             f"{tree.get('max_clock_tree_path', float('nan')):.3f} ns, "
                             f"minimum period {tree.get('minimum_period', float('nan')):.3f} ns")

    for name, power in ((f"{design}.v", False), (f"{design}.pg.v", True)):
        found = run(f"netlist {name}", lambda: check_netlist(views / name, design, power))
        if found:
            faults += [f"netlist {name}: {fault}" for fault in found[0]]
            lines.append(f"netlist {found[1]}")

    for corner in args.spef_corners:
        path = views / f"{design}_{corner}.spef"
        found = run(f"spef {corner}", lambda: check_spef(path, design))
        if found is not None:
            faults += [f"spef {corner}: {fault}" for fault in found]

    found = run("sdc", lambda: check_sdc(views / f"{design}.sdc"))
    if found is not None:
        faults += [f"sdc: {fault}" for fault in found]

    lines += [f"FAIL: {fault}" for fault in faults]
    lines.append("views: FAIL" if faults else "views: PASS")
    report = "\n".join(lines) + "\n"
    if args.result:
        Path(args.result).write_text(report)
    print(report, end="")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
