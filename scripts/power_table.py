#!/usr/bin/env python3
"""Power tables of a signed-off run by unit, register group and clock network, with the gating measures."""

import argparse
import csv
import json
import math
import re
import shlex
import sys
from collections import defaultdict
from pathlib import Path

OUTPUTS = {"X", "Y", "Q", "GCLK", "L_HI", "L_LO"}
CLOCK_PORTS = ("clk", "pclk")

# display name and instance prefixes of each unit, first match wins
UNITS = [
    ("builder", ("u_builder.",)),
    ("normalizer", ("u_normalizer.",)),
    ("solver lanes", ("u_solver.g_lane[",)),
    ("solver", ("u_solver.",)),
    ("loader", ("u_loader.",)),
    ("output stage", ("u_output.",)),
    ("smoother", ("u_smoother.",)),
    ("intake", ("u_intake.",)),
    ("read capture", ("u_rx.", "u_prof0.", "u_prof1.", "u_midamble.u_mid")),
    ("midamble store", ("u_midamble.",)),
    ("APB slave", ("u_apb.",)),
    ("slot control", ("u_slot.",)),
    ("memory test", ("u_memory_test.",)),
    ("reset synchronizers", ("u_core_reset", "u_apb_reset", "u_pbridge_reset", "u_cbridge_reset")),
]

# units that rule 3 stops outside their window, with the monitor's name of their activity
SCHEDULED = {"builder": "builder", "normalizer": "normalizer", "solver": "solver", "solver lanes": "lanes",
             "loader": "loader", "output stage": "output"}

# flip-flops that rule 7 keeps ungated or on their own load enable: ports, crossings, the pclk domain
PORT_AND_CROSSING = [
    (r"^u_intake\.(beat_q|ready_q)$", "input port capture, ``rx_ready``"),
    (r"^u_smoother\.(capture_\w+|ready_q)$", "profile return capture, ``prof_ready``"),
    (r"^u_output\.(port_q|valid_q)$", "``est_`` port"),
    (r"^u_apb\.(u_\w+|request_seen_q|core_addr_q|core_wdata_q|core_write_q|acknowledge_q|response_data_q"
     r"|response_error_q|status_busy_q|status_ready_q|frame_error_q)(\..*)?$", "clock-domain crossing"),
    (r"^u_(core|apb|pbridge|cbridge)_reset\.", "reset synchronizer"),
]
READ_CAPTURE = r"^(u_rx|u_prof[01]|u_midamble\.u_mid\d)\.(a_|b_)?capture_q$"

# monitor multipliers and the register groups their products load
MULTIPLIERS = {
    "builder partial products": [r"^u_builder\.(ii|qq|qi|iq)_(high|low)$"],
    "lane 0 complex product": [r"^u_solver\.g_lane\[0\]\.u_lane\.product_(rr|ii|ri|ir)$"],
    "lane 1 complex product": [r"^u_solver\.g_lane\[1\]\.u_lane\.product_(rr|ii|ri|ir)$"],
    "lane 0 real scale": [r"^u_solver\.g_lane\[0\]\.u_lane\.delta_(real|imag)_3$"],
    "lane 1 real scale": [r"^u_solver\.g_lane\[1\]\.u_lane\.delta_(real|imag)_3$"],
    "solver reciprocal error": [r"^u_solver\.u_recip\.(error_2|exact_2)$"],
    "solver reciprocal refine": [r"^u_solver\.u_recip\.(refined_3|upper_3|lower_3)$"],
    "loader reciprocal error": [r"^u_loader\.u_recip\.(error_2|exact_2)$"],
    "loader reciprocal refine": [r"^u_loader\.u_recip\.(refined_3|upper_3|lower_3)$"],
    "loader noise product": [r"^u_loader\.scaled$"],
}
OPERANDS = {
    "builder partial products": [r"^u_builder\.[ab]_[iq]$"],
    "lane 0 complex product": [r"^u_solver\.g_lane\[0\]\.[ab]_operand$"],
    "lane 1 complex product": [r"^u_solver\.g_lane\[1\]\.[ab]_operand$"],
    "lane 0 real scale": [r"^u_solver\.g_lane\[0\]\.u_lane\.(value_real_2|value_imag_2|scale_2)$"],
    "lane 1 real scale": [r"^u_solver\.g_lane\[1\]\.u_lane\.(value_real_2|value_imag_2|scale_2)$"],
    "solver reciprocal error": [r"^u_solver\.u_recip\.(normal_1|seed_1)$"],
    "solver reciprocal refine": [r"^u_solver\.u_recip\.(seed_2|error_2)$"],
    "loader reciprocal error": [r"^u_loader\.u_recip\.(normal_1|seed_1)$"],
    "loader reciprocal refine": [r"^u_loader\.u_recip\.(seed_2|error_2)$"],
    "loader noise product": [r"^u_loader\.(noise_sample|u_recip\.out_mantissa)$"],
}

BUFFERS = ["sg13g2_buf_1", "sg13g2_buf_2", "sg13g2_buf_4", "sg13g2_buf_8", "sg13g2_buf_16"]


class Failure(Exception):
    pass


def mw(watts):
    return watts * 1e3


def read_instances(path, expected_mw, tolerance_mw):
    if not path.is_file():
        raise Failure(f"no instance table {path}")
    rows = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Failure(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, start=2):
            if len(row) != 6:
                raise Failure(f"{path}:{number}: {len(row)} fields")
            try:
                internal, switching, leakage, total = (float(value) for value in row[2:])
            except ValueError:
                raise Failure(f"{path}:{number}: a power field is not a number")
            if any(math.isnan(value) or math.isinf(value) for value in (internal, switching, leakage, total)):
                raise Failure(f"{path}:{number}: a power field is not finite")
            if abs(internal + switching + leakage - total) > 1e-9 * max(1.0, abs(total)) + 1e-15:
                raise Failure(f"{path}:{number}: total {total} is not the sum of its parts")
            if row[0] in rows:
                raise Failure(f"{path}:{number}: instance {row[0]} twice")
            rows[row[0]] = (row[1], internal, switching, leakage, total)
    if not rows:
        raise Failure(f"{path}: no rows")
    total = mw(sum(row[4] for row in rows.values()))
    if abs(total - expected_mw) > tolerance_mw:
        raise Failure(f"{path}: rows add up to {total:.3f} mW, the run's total is {expected_mw:.3f} mW")
    return rows, total


def read_netlist(path):
    if not path.is_file():
        raise Failure(f"no netlist {path}")
    text = path.read_text()
    start = text.find(");", text.find("module"))
    cells = {}
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text, start):
        pins = {}
        for pin in re.finditer(r"\.(\w+)\(\s*(\\\S+\s|[^(){}\s]*)\s*\)", match.group(3)):
            if pin.group(2).strip():
                pins[pin.group(1)] = pin.group(2).strip().lstrip("\\")
        cells[match.group(2).lstrip("\\")] = (match.group(1), pins)
    if not cells:
        raise Failure(f"{path}: no cells")
    return cells


def read_duty(path):
    if not path.is_file():
        raise Failure(f"no load-duty table {path}")
    duty = {"figure": {}, "group": {}, "active": {}, "offset": defaultdict(dict), "operands": {}, "reads": {},
            "header": ""}
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        if line.startswith("#"):
            if not duty["header"]:
                duty["header"] = line.lstrip("# ")
            continue
        fields = line.split("\t")
        try:
            kind = fields[0]
            if kind == "figure":
                duty["figure"][fields[1]] = int(fields[2])
            elif kind == "group":
                duty["group"][key_of(fields[1])] = {"path": fields[1], "module": fields[2], "duty": float(fields[3]),
                                                    "clock": fields[4], "lines": fields[6]}
            elif kind == "active":
                duty["active"][fields[1]] = (int(fields[2]), int(fields[3]))
            elif kind == "offset":
                duty["offset"][fields[1]][int(fields[2])] = (int(fields[3]), int(fields[4]))
            elif kind == "operands":
                duty["operands"][fields[1]] = (int(fields[2]), int(fields[3]), int(fields[4]))
            elif kind == "reads":
                duty["reads"][fields[1]] = int(fields[2])
            elif kind in ("instance", "note"):
                pass
            elif kind == "problem":
                raise Failure(f"{path}:{number}: the duty run reported a problem: {fields[1]}")
            else:
                raise ValueError(kind)
        except (IndexError, ValueError):
            raise Failure(f"{path}:{number}: cannot read '{line[:60]}'")
    for name in ("edges", "run_cycles", "idle_cycles", "bin_frames", "prefix_frames"):
        if name not in duty["figure"]:
            raise Failure(f"{path}: no figure {name}")
    return duty


def read_liberty(path, names):
    text = path.read_text()
    cells = {}
    for name in names:
        start = text.find(f"cell ({name})")
        if start < 0:
            raise Failure(f"{path}: no cell {name}")
        end = text.find("\n  cell (", start + 10)
        body = text[start:end if end > 0 else len(text)]
        capacitance = float(re.search(r"pin \(A\).*?\bcapacitance : ([0-9.eE+-]+);", body, re.S).group(1))
        tables = {}
        for kind in ("rise_transition", "fall_transition", "rise_power", "fall_power"):
            match = re.search(kind + r" \(\w+\) \{\s*index_1 \(\"([^\"]*)\"\);\s*index_2 \(\"([^\"]*)\"\);"
                              r"\s*values \((.*?)\);", body, re.S)
            if not match:
                raise Failure(f"{path}: no {kind} table for {name}")
            slews = [float(value) for value in match.group(1).split(",")]
            loads = [float(value) for value in match.group(2).split(",")]
            values = [[float(value) for value in row.split(",")]
                      for row in re.findall(r"\"([^\"]*)\"", match.group(3))]
            tables[kind] = (slews, loads, values)
        cells[name] = {"capacitance": capacitance, "tables": tables}
    return cells


def lookup(table, slew, load):
    slews, loads, values = table

    def bracket(axis, value):
        for index in range(len(axis) - 1):
            if value <= axis[index + 1]:
                return index
        return len(axis) - 2

    i = bracket(slews, slew)
    j = bracket(loads, load)
    x = (slew - slews[i]) / (slews[i + 1] - slews[i])
    y = (load - loads[j]) / (loads[j + 1] - loads[j])
    low = values[i][j] + (values[i][j + 1] - values[i][j]) * y
    high = values[i + 1][j] + (values[i + 1][j + 1] - values[i + 1][j]) * y
    return low + (high - low) * x


def key_of(path):
    path = path.replace("/", ".")
    path = re.sub(r"\$.*$", "", path)
    return re.sub(r"\[[^\]]*\]", "", path)


def register_of(flop):
    name = flop.replace("/", ".")
    name = re.sub(r"\$.*$", "", name)
    return re.sub(r"\[\d+\]$", "", name)


def group_of(flop):
    return re.sub(r"\[\d+\]", "[*]", register_of(flop))


def copies_of(flops):
    prefixes = set()
    for flop in flops:
        name = re.sub(r"\$.*$", "", flop.replace("/", "."))
        prefixes.add(name.rsplit(".", 1)[0] if "." in name else "")
    return len(prefixes)


def unit_of(path):
    for name, prefixes in UNITS:
        if path.startswith(prefixes):
            return name
    return "top"


def table(headers, rows, aligns=None):
    cells = [headers] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for index, row in enumerate(cells):
        parts = []
        for column, value in enumerate(row):
            right = aligns and aligns[column] == "r" and index > 0
            parts.append(value.rjust(widths[column]) if right else value.ljust(widths[column]))
        lines.append("  ".join(parts).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines)


def f3(value):
    return f"{value + 0.0 if abs(value) >= 0.0005 else 0.0:.3f}"


def f2(value):
    return f"{value + 0.0 if abs(value) >= 0.005 else 0.0:.2f}"


def percent(value):
    return f"{100 * value:.1f} %"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--instances", required=True, type=Path, help="instance power table of the sign-off run")
    parser.add_argument("--netlist", required=True, type=Path, help="routed netlist of the run")
    parser.add_argument("--duty", required=True, type=Path, help="load-duty table from scripts/power_duty.py")
    parser.add_argument("--liberty", required=True, type=Path, help="standard-cell Liberty of the power corner")
    parser.add_argument("--report", type=Path, help="sign-off report.json whose power_mw the rows must add up to")
    parser.add_argument("--total-mw", type=float, help="total the rows must add up to, where no report is given")
    parser.add_argument("--tolerance-mw", type=float, default=0.005)
    parser.add_argument("--run", required=True, help="name of the run that made the figures, for the tables")
    parser.add_argument("--goal-mw", type=float, default=54.0)
    parser.add_argument("--period-ns", type=float, default=7.512)
    parser.add_argument("--supply", type=float, default=1.2)
    parser.add_argument("--margin-cycles", type=int, default=2,
                        help="cycles a unit enable opens ahead of the first work and stays open after the last")
    parser.add_argument("--group-duty", type=float, default=0.5, help="largest duty of a group gate candidate")
    parser.add_argument("--leaf-slew-ns", type=float, default=0.10,
                        help="largest leaf output transition at this corner for leaf sizing")
    parser.add_argument("--groups", type=int, default=50, help="register groups listed by power")
    parser.add_argument("--output", required=True, type=Path, help="reStructuredText include to write")
    parser.add_argument("--group-list", type=Path, help="tab-separated list of every register group to write")
    arguments = parser.parse_args()

    try:
        generate(arguments)
    except Failure as failure:
        print(f"power_table: {failure}", file=sys.stderr)
        sys.exit(1)


def generate(arguments):
    expected = arguments.total_mw
    if arguments.report:
        if not arguments.report.is_file():
            raise Failure(f"no report {arguments.report}")
        figures = json.loads(arguments.report.read_text()).get("figures", {})
        if "power_mw" not in figures:
            raise Failure(f"{arguments.report}: no power_mw")
        expected = float(figures["power_mw"])
    if expected is None:
        raise Failure("give --report or --total-mw")
    rows, total = read_instances(arguments.instances, expected, arguments.tolerance_mw)
    cells = read_netlist(arguments.netlist)
    duty = read_duty(arguments.duty)
    liberty = read_liberty(arguments.liberty, BUFFERS)
    frequency = 1e3 / arguments.period_ns * 1e6
    edges = duty["figure"]["edges"]

    missing = [name for name in cells if name not in rows]
    if missing:
        raise Failure(f"{len(missing)} netlist cells have no power row, first {missing[0]}")

    # connectivity
    driver = {}
    loads = defaultdict(list)
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                driver[net] = name
            else:
                loads[net].append((name, pin))

    def output_net(name):
        pins = cells[name][1]
        for pin in ("X", "Y", "GCLK", "Q"):
            if pin in pins:
                return pins[pin]
        return None

    # clock network: every cell reached from a clock port through buffers, delay cells and gates
    clock_cells = {}
    frontier = [(port, port, None) for port in CLOCK_PORTS]
    while frontier:
        net, root, gate = frontier.pop()
        for name, pin in loads[net]:
            cell = cells[name][0]
            if cell.startswith(("sg13g2_sdf", "RM_")):
                continue
            if cell == "sg13g2_slgcp_1" and pin == "CLK":
                clock_cells[name] = (root, name)
                frontier.append((output_net(name), root, name))
            elif cell.startswith(("sg13g2_buf", "sg13g2_dlygate", "sg13g2_inv")) and pin == "A":
                clock_cells[name] = (root, gate)
                frontier.append((output_net(name), root, gate))

    flops = {name: pins for name, (cell, pins) in cells.items() if cell.startswith("sg13g2_sdf")}
    flop_leaf = {}
    flop_gate = {}
    flop_root = {}
    for name, pins in flops.items():
        leaf = driver.get(pins["CLK"])
        if leaf not in clock_cells:
            raise Failure(f"flip-flop {name} has no clock from a clock port")
        flop_leaf[name] = leaf
        flop_root[name], flop_gate[name] = clock_cells[leaf]
        if cells[leaf][0] == "sg13g2_slgcp_1":
            flop_gate[name] = leaf

    leaves = {}
    for name in clock_cells:
        sinks = loads[output_net(name)]
        flops_driven = [sink for sink, pin in sinks if sink in flops]
        if flops_driven:
            leaves[name] = {"sinks": len(sinks), "flops": flops_driven}

    def power(name):
        return rows[name]

    # register groups
    groups = {}
    for name in flops:
        path = group_of(name)
        group = groups.setdefault(path, {"flops": [], "internal": 0.0, "switching": 0.0, "leakage": 0.0,
                                         "gated": 0, "leaves": set(), "leaf_share": 0.0,
                                         "root": flop_root[name], "unit": unit_of(path)})
        cell, internal, switching, leakage, _ = power(name)
        group["flops"].append(name)
        group["internal"] += internal
        group["switching"] += switching
        group["leakage"] += leakage
        group["gated"] += flop_gate[name] is not None
        group["leaves"].add(flop_leaf[name])
        leaf = flop_leaf[name]
        group["leaf_share"] += power(leaf)[4] / leaves[leaf]["sinks"]
    unmatched = []
    for path, group in groups.items():
        record = duty["group"].get(key_of(path))
        if record is None:
            unmatched.append(path)
            group["duty"] = None
        else:
            group["duty"] = record["duty"]
            group["source"] = record["lines"]
    if unmatched:
        raise Failure(f"{len(unmatched)} register groups have no duty, first {unmatched[0]}")

    for path, group in groups.items():
        group["rule"] = None
        if group["root"] == "pclk":
            group["rule"] = "pclk domain"
        elif re.match(READ_CAPTURE, path):
            group["rule"] = "read capture"
        else:
            for pattern, reason in PORT_AND_CROSSING:
                if re.match(pattern, path):
                    group["rule"] = reason
                    break

    # clock network by part
    def clock_part(name):
        cell = cells[name][0]
        root, gate = clock_cells[name]
        if root == "pclk":
            return "pclk tree"
        if cell == "sg13g2_slgcp_1":
            return "clock gates"
        if name.startswith("clk_register_delay") or cell.startswith("sg13g2_dlygate"):
            return "root delay cells"
        if name.startswith("clk_memory"):
            return "memory branch"
        if name in leaves:
            return "leaves behind gates" if gate else "leaves of ungated flip-flops"
        return "trunk behind gates" if gate else "trunk"

    parts = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name in clock_cells:
        entry = parts[clock_part(name)]
        _, internal, switching, leakage, _ = power(name)
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage

    # power by kind
    kinds = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, (cell, internal, switching, leakage, total_w) in rows.items():
        if name in flops:
            kind = "flip-flops"
        elif name in clock_cells:
            kind = "clock network"
        elif cell.startswith("RM_"):
            kind = "memory macros"
        elif cell.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")) or name not in cells:
            kind = "fill, decap and antenna cells"
        elif cell.startswith("sg13g2_tie"):
            kind = "tie cells"
        else:
            kind = "combinational logic"
        entry = kinds[kind]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
        entry[4] += total_w

    # unit windows from the monitor
    bin_frames = duty["figure"]["bin_frames"]
    prefix_frames = duty["figure"]["prefix_frames"]
    run_cycles = duty["figure"]["run_cycles"]
    windows = {}
    for unit, activity in duty["offset"].items():
        active_bins = sorted(offset for offset, (in_bins, _) in activity.items() if in_bins > 0)
        active_prefix = sorted(offset for offset, (_, in_prefix) in activity.items() if in_prefix > 0)
        total_active, outside = duty["active"].get(unit, (0, 0))
        span = circular_span(active_bins)
        windows[unit] = {"bins": active_bins, "prefix": active_prefix, "span": span, "outside": outside,
                         "total": total_active}
    open_fraction = {}
    for unit, monitor in SCHEDULED.items():
        window = windows.get(monitor)
        if window is None:
            raise Failure(f"no activity of {monitor} in the duty table")
        first, length = window["span"]
        per_bin = min(170, length + 2 * arguments.margin_cycles) if length else 0
        prefix_open = 170 if window["prefix"] else 0
        open_cycles = per_bin * bin_frames + prefix_open * prefix_frames + window["outside"]
        open_fraction[unit] = min(1.0, open_cycles / edges)
        window["per_bin"] = per_bin

    # what a flip-flop keeps of its internal power with its clock stopped, from today's gated groups
    residual = 0.0
    for path, group in groups.items():
        if group["gated"] == len(group["flops"]) and len(group["flops"]) >= 64 and group["duty"] < 0.02:
            residual = max(residual, group["internal"] / len(group["flops"]))
    gate_cells = [name for name in clock_cells if cells[name][0] == "sg13g2_slgcp_1"]
    gate_power = sum(power(name)[4] for name in gate_cells) / len(gate_cells)

    def clock_power(flop_names):
        internal = sum(power(name)[1] for name in flop_names)
        leaf = sum(power(flop_leaf[name])[4] / leaves[flop_leaf[name]]["sinks"] for name in flop_names)
        return internal, leaf, max(0.0, internal - residual * len(flop_names))

    chosen = {}
    free_running = []

    # b: unit enables on every ungated flip-flop of the scheduled units that rule 7 leaves free
    measure_b = defaultdict(lambda: {"flops": 0, "internal": 0.0, "leaf": 0.0, "saving": 0.0, "low": 0.0,
                                     "gates": 0})
    for path, group in groups.items():
        unit = group["unit"]
        if unit not in SCHEDULED or group["rule"]:
            continue
        ungated = [name for name in group["flops"] if flop_gate[name] is None]
        if not ungated:
            continue
        fraction = open_fraction[unit]
        if fraction < group["duty"] < 0.999:
            free_running.append(path)
            continue
        internal, leaf, low = clock_power(ungated)
        entry = measure_b[unit]
        entry["flops"] += len(ungated)
        entry["internal"] += internal
        entry["leaf"] += leaf
        entry["saving"] += (1 - fraction) * (internal + leaf)
        entry["low"] += (1 - fraction) * (low + leaf)
        chosen[path] = ("b", fraction)
    for unit, entry in measure_b.items():
        entry["gates"] = math.ceil(entry["flops"] / 32)
        entry["saving"] -= entry["gates"] * gate_power
        entry["low"] -= entry["gates"] * gate_power

    for path in free_running:
        groups[path]["free"] = True

    # a: group gates on their own load enable, counted beyond the unit enable where one applies
    measure_a = []
    for path, group in groups.items():
        if group["gated"] == len(group["flops"]) or group["rule"] in ("read capture", "reset synchronizer"):
            continue
        if group["duty"] > arguments.group_duty:
            continue
        ungated = [name for name in group["flops"] if flop_gate[name] is None]
        internal, leaf, low = clock_power(ungated)
        gates = copies_of(ungated)
        before = chosen[path][1] if path in chosen else 1.0
        if before <= group["duty"]:
            continue
        saving = (before - group["duty"]) * (internal + leaf) - gates * gate_power
        if saving < 2 * gates * gate_power:
            continue
        conservative = (before - group["duty"]) * (low + leaf) - gates * gate_power
        measure_a.append((path, group, len(ungated), internal, leaf, saving, gates, before, conservative))
        chosen[path] = ("a", group["duty"])

    # e: read captures on a registered copy of their read strobe
    measure_e = []
    for path, group in groups.items():
        if group["rule"] != "read capture":
            continue
        port = path.rsplit(".", 1)[0]
        if path.endswith("a_capture_q"):
            port += ".a"
        elif path.endswith("b_capture_q"):
            port += ".b"
        reads = duty["reads"].get(port)
        if reads is None:
            raise Failure(f"no read strobe count for {port}")
        strobe = min(1.0, reads / edges)
        internal, leaf, low = clock_power(group["flops"])
        gates = copies_of(group["flops"])
        saving = (1 - strobe) * (internal + leaf) - gates * gate_power
        conservative = (1 - strobe) * (low + leaf) - gates * gate_power
        measure_e.append((path, group, strobe, internal, leaf, saving, conservative))
        chosen[path] = ("e", strobe)

    # c: data isolation of multipliers
    measure_c = []
    cone_cells = set()
    for name, patterns in MULTIPLIERS.items():
        if name not in duty["operands"]:
            raise Failure(f"no operand counts for {name}")
        used, unused, cycles = duty["operands"][name]
        targets = [flop for flop in flops if any(re.match(p, register_of(flop)) for p in patterns)]
        if not targets:
            raise Failure(f"no register group for {name}")
        cone = set()
        stack = [cells[flop][1]["D"] for flop in targets]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            source = driver.get(net)
            if source is None or source in flops or source in clock_cells or cells[source][0].startswith("RM_"):
                continue
            if cells[source][0].startswith("sg13g2_tie"):
                continue
            cone.add(source)
            for pin, input_net in cells[source][1].items():
                if pin not in OUTPUTS:
                    stack.append(input_net)
        cone -= cone_cells
        cone_cells |= cone
        cone_power = sum(power(cell)[4] for cell in cone)
        operand_switching = sum(power(flop)[2] for flop in flops
                                if any(re.match(p, register_of(flop)) for p in OPERANDS[name]))
        share = unused / (used + unused) if used + unused else 0.0
        measure_c.append((name, len(cone), cone_power, operand_switching, used, unused, cycles, share,
                          share * (cone_power + operand_switching)))

    # d: leaf sizing of the ungated clk leaves, at the activity left after the gating measures
    slew = 0.08
    sizing = defaultdict(lambda: [0, 0.0, 0.0])
    measure_d = 0.0
    for name, leaf in leaves.items():
        root, gate = clock_cells[name]
        cell = cells[name][0]
        if gate or root != "clk" or cell not in BUFFERS:
            continue
        _, internal, switching, _, _ = power(name)
        load = switching / (arguments.supply ** 2 * frequency) * 1e12
        target = cell
        for candidate in BUFFERS:
            tables = liberty[candidate]["tables"]
            worst = max(lookup(tables["rise_transition"], slew, load), lookup(tables["fall_transition"], slew, load))
            if worst <= arguments.leaf_slew_ns:
                target = candidate
                break
        if BUFFERS.index(target) >= BUFFERS.index(cell):
            continue
        energy = {}
        for size in (cell, target):
            tables = liberty[size]["tables"]
            energy[size] = lookup(tables["rise_power"], slew, load) + lookup(tables["fall_power"], slew, load)
        scale = internal / (energy[cell] * 1e-12 * frequency) if energy[cell] > 0 else 1.0
        input_change = (liberty[cell]["capacitance"] - liberty[target]["capacitance"]) * 1e-12 \
            * arguments.supply ** 2 * frequency
        reduction = (energy[cell] - energy[target]) * 1e-12 * frequency * scale + input_change
        activity = 0.0
        for flop in leaf["flops"]:
            path = group_of(flop)
            how = chosen.get(path)
            activity += how[1] if how else 1.0
        activity = (activity + leaf["sinks"] - len(leaf["flops"])) / leaf["sinks"]
        sizing[(cell, target)][0] += 1
        sizing[(cell, target)][1] += reduction * activity
        sizing[(cell, target)][2] += reduction
        measure_d += reduction * activity

    # summary of the measures
    saving_a = (sum(entry[5] for entry in measure_a), sum(entry[8] for entry in measure_a))
    saving_b = (sum(entry["saving"] for entry in measure_b.values()), sum(entry["low"] for entry in measure_b.values()))
    saving_c = sum(entry[8] for entry in measure_c)
    saving_e = (sum(entry[5] for entry in measure_e), sum(entry[6] for entry in measure_e))
    needed = total - arguments.goal_mw

    write(arguments, duty, rows, total, kinds, parts, groups, leaves, windows, open_fraction, measure_a,
          measure_b, measure_c, measure_d, measure_e, sizing, gate_power, flop_gate, flop_leaf,
          clock_cells, cells, chosen, needed, saving_a, saving_b, saving_c, saving_e, frequency, residual)


def circular_span(offsets, frame=170):
    if not offsets:
        return (None, 0)
    if len(offsets) == frame:
        return (0, frame)
    largest_hole = 0
    start = offsets[0]
    ordered = sorted(offsets)
    for index, offset in enumerate(ordered):
        following = ordered[(index + 1) % len(ordered)]
        hole = (following - offset - 1) % frame
        if hole > largest_hole:
            largest_hole = hole
            start = following
    return (start, frame - largest_hole)


def write(arguments, duty, rows, total, kinds, parts, groups, leaves, windows, open_fraction, measure_a,
          measure_b, measure_c, measure_d, measure_e, sizing, gate_power, flop_gate, flop_leaf,
          clock_cells, cells, chosen, needed, saving_a, saving_b, saving_c, saving_e, frequency, residual):
    run = arguments.run
    edges = duty["figure"]["edges"]
    out = []
    command = shlex.join(["scripts/power_table.py"] + sys.argv[1:])
    out.append(f".. Generated by {command}")
    out.append(f".. from the duty table written by {duty['header'].split('written by ', 1)[-1]}")
    out.append(".. Do not edit. Run the command again instead.")
    out.append("")

    # kinds
    out.append(".. start kinds")
    out.append("")
    kind_rows = []
    for kind in ("flip-flops", "clock network", "combinational logic", "memory macros", "tie cells",
                 "fill, decap and antenna cells"):
        count, internal, switching, leakage, total_w = kinds.get(kind, [0, 0, 0, 0, 0])
        kind_rows.append((kind, f"{count:,}", f3(mw(internal)), f3(mw(switching)), f3(mw(leakage)), f3(mw(total_w))))
    kind_rows.append(("total", f"{len(rows):,}", f3(mw(sum(r[1] for r in rows.values()))),
                      f3(mw(sum(r[2] for r in rows.values()))), f3(mw(sum(r[3] for r in rows.values()))),
                      f3(total)))
    out.append(table(["cells", "instances", "internal mW", "switching mW", "leakage mW", "total mW"], kind_rows,
                     "lrrrrr"))
    out.append("")
    out.append(f"Instance power of {run}, workload run, typical corner. Generated.")
    out.append("")
    out.append(".. end kinds")
    out.append("")

    # units
    out.append(".. start units")
    out.append("")
    unit_rows = []
    unit_data = defaultdict(lambda: {"flops": 0, "internal": 0.0, "switching": 0.0, "gated": 0, "gates": set(),
                                     "leaves": set(), "gated_leaves": set(), "duty_flops": 0.0})
    for path, group in groups.items():
        entry = unit_data[group["unit"]]
        entry["flops"] += len(group["flops"])
        entry["internal"] += group["internal"]
        entry["switching"] += group["switching"]
        entry["gated"] += group["gated"]
        for flop in group["flops"]:
            gate = flop_gate[flop]
            if gate:
                entry["gates"].add(gate)
                entry["gated_leaves"].add(flop_leaf[flop])
            else:
                entry["leaves"].add(flop_leaf[flop])
    order = [name for name, _ in UNITS]
    totals = [0, 0.0, 0.0, 0, 0, 0.0, 0, 0, 0.0]
    for unit in sorted(unit_data, key=lambda u: -unit_data[u]["internal"] - unit_data[u]["switching"]):
        entry = unit_data[unit]
        gate_mw = mw(sum(rows[g][4] for g in entry["gates"]))
        leaf_mw = mw(sum(rows[leaf][4] for leaf in entry["leaves"]))
        gated_leaf_mw = mw(sum(rows[leaf][4] for leaf in entry["gated_leaves"]))
        unit_rows.append((unit, f"{entry['flops']:,}", f3(mw(entry["internal"])), f3(mw(entry["switching"])),
                          f"{entry['gated']:,}", len(entry["gates"]), f3(gate_mw),
                          len(entry["leaves"]), f3(leaf_mw), len(entry["gated_leaves"]), f3(gated_leaf_mw)))
        totals[0] += entry["flops"]
        totals[1] += mw(entry["internal"])
        totals[2] += mw(entry["switching"])
        totals[3] += entry["gated"]
    all_gates = {g for e in unit_data.values() for g in e["gates"]}
    all_leaves = {l for e in unit_data.values() for l in e["leaves"]}
    all_gated_leaves = {l for e in unit_data.values() for l in e["gated_leaves"]}
    unit_rows.append(("all", f"{totals[0]:,}", f3(totals[1]), f3(totals[2]), f"{totals[3]:,}", len(all_gates),
                      f3(mw(sum(rows[g][4] for g in all_gates))), len(all_leaves),
                      f3(mw(sum(rows[l][4] for l in all_leaves))), len(all_gated_leaves),
                      f3(mw(sum(rows[l][4] for l in all_gated_leaves)))))
    out.append(table(["unit", "flip-flops", "internal mW", "switching mW", "gated", "gates", "gates mW",
                      "ungated leaves", "leaves mW", "gated leaves", "gated leaves mW"], unit_rows,
                     "lrrrrrrrrrr"))
    out.append("")
    out.append(f"Flip-flops by unit in {run}. Internal and switching power are the flip-flops' own, gates are the "
               "clock gates in their clock paths, and leaves are the clock buffers that drive their clock pins, "
               "whole (a leaf that also drives another unit is counted in both). Generated.")
    out.append("")
    out.append(".. end units")
    out.append("")
    out.append(".. start per-flop")
    out.append("")
    classes = defaultdict(lambda: [0, 0.0, 0.0])
    for path, group in groups.items():
        for flop in group["flops"]:
            if flop_gate[flop]:
                name = "behind a gate, group duty under 2 %" if group["duty"] < 0.02 else "behind a gate, other"
            elif group["root"] == "pclk":
                name = "pclk domain"
            elif group["duty"] < 0.02:
                name = "ungated clk, group duty under 2 %"
            else:
                name = "ungated clk, other"
            classes[name][0] += 1
            classes[name][1] += rows[flop][1]
            classes[name][2] += rows[flop][2]
    class_rows = []
    for name in ("ungated clk, group duty under 2 %", "ungated clk, other", "pclk domain",
                 "behind a gate, group duty under 2 %", "behind a gate, other"):
        count, internal, switching = classes.get(name, [0, 0.0, 0.0])
        if count:
            class_rows.append((name, f"{count:,}", f2(internal * 1e6 / count), f2(switching * 1e6 / count),
                               f3(mw(internal))))
    out.append(table(["flip-flops", "count", "internal uW each", "switching uW each", "internal mW"], class_rows,
                     "lrrrr"))
    out.append("")
    out.append(f"Mean power of a flip-flop in {run} by its clock. A flip-flop of today's gated groups keeps up to "
               f"{residual * 1e6:.2f} uW of internal power with its clock stopped (the largest mean of a gated "
               "group of 64 or more flip-flops with a duty under 2 %). Generated.")
    out.append("")
    out.append(".. end per-flop")
    out.append("")

    # clock network
    out.append(".. start clock")
    out.append("")
    clock_rows = []
    clock_total = [0, 0.0, 0.0, 0.0]
    for part in ("trunk", "root delay cells", "memory branch", "leaves of ungated flip-flops", "clock gates",
                 "trunk behind gates", "leaves behind gates", "pclk tree"):
        count, internal, switching, leakage = parts.get(part, [0, 0, 0, 0])
        clock_rows.append((part, f"{count:,}", f3(mw(internal)), f3(mw(switching)), f3(mw(internal + switching + leakage))))
        clock_total[0] += count
        clock_total[1] += internal
        clock_total[2] += switching
        clock_total[3] += leakage
    clock_rows.append(("clock network", f"{clock_total[0]:,}", f3(mw(clock_total[1])), f3(mw(clock_total[2])),
                       f3(mw(sum(clock_total[1:])))))
    out.append(table(["part", "cells", "internal mW", "switching mW", "total mW"], clock_rows, "lrrrr"))
    out.append("")
    out.append(f"Clock network of {run}, found by tracing the routed netlist from the clk and pclk ports through "
               "buffers, delay cells and clock gates. A leaf drives flip-flop clock pins. Switching power is "
               "that of the net the cell drives, clock pins included. Generated.")
    out.append("")
    size_rows = []
    by_size = defaultdict(lambda: [0, 0, 0.0, 0.0])
    for name, leaf in leaves.items():
        root, gate = clock_cells[name]
        if gate or root != "clk":
            continue
        entry = by_size[cells[name][0]]
        entry[0] += 1
        entry[1] += len(leaf["flops"])
        entry[2] += rows[name][1]
        entry[3] += rows[name][2]
    for cell in sorted(by_size, key=lambda c: (len(c), c)):
        count, flop_count, internal, switching = by_size[cell]
        size_rows.append((cell, count, f"{flop_count / count:.1f}", f2(mw(internal) * 1e3 / count),
                          f2(mw(switching) * 1e3 / count), f3(mw(internal + switching))))
    out.append(table(["leaf cell", "leaves", "flip-flops each", "internal uW each", "switching uW each",
                      "total mW"], size_rows, "lrrrrr"))
    out.append("")
    out.append(f"Leaves of the ungated clk flip-flops by cell in {run}. Generated.")
    out.append("")
    out.append(".. end clock")
    out.append("")

    # groups
    out.append(".. start groups")
    out.append("")
    ranked = sorted(groups.items(), key=lambda item: -(item[1]["internal"] + item[1]["switching"]))
    group_rows = []
    for path, group in ranked[:arguments.groups]:
        gated = "yes" if group["gated"] == len(group["flops"]) else ("no" if group["gated"] == 0 else "partly")
        group_rows.append((f"``{path}``", len(group["flops"]), f3(mw(group["internal"])),
                           f3(mw(group["switching"])), f"{group['duty']:.3f}", gated, len(group["leaves"]),
                           f3(mw(group["leaf_share"]))))
    rest = ranked[arguments.groups:]
    group_rows.append((f"{len(rest)} other groups", sum(len(g["flops"]) for _, g in rest),
                       f3(mw(sum(g["internal"] for _, g in rest))), f3(mw(sum(g["switching"] for _, g in rest))),
                       "", "", "", f3(mw(sum(g["leaf_share"] for _, g in rest)))))
    group_rows.append(("all groups", sum(len(g["flops"]) for g in groups.values()),
                       f3(mw(sum(g["internal"] for g in groups.values()))),
                       f3(mw(sum(g["switching"] for g in groups.values()))), "", "", "",
                       f3(mw(sum(g["leaf_share"] for g in groups.values())))))
    out.append(table(["register group", "flip-flops", "clock pin mW", "data mW", "duty", "gated", "leaves",
                      "leaf share mW"], group_rows, "lrrrrlrr"))
    out.append("")
    out.append(f"The {arguments.groups} register groups of {run} with the most power. Clock pin power is the "
               "flip-flops' internal power and data power their switching power. Duty is the fraction of the "
               f"workload's {edges:,} clk cycles (pclk cycles in the pclk domain) in which the group loads, "
               "averaged over the copies of its module where a module has several. The leaf share is each "
               "leaf's power divided among its loads. Generated.")
    out.append("")
    out.append(".. end groups")
    out.append("")

    # windows
    out.append(".. start windows")
    out.append("")
    window_rows = []
    for unit, monitor in list(SCHEDULED.items()) + [("intake", "intake"), ("smoother", "smoother")]:
        window = windows.get(monitor)
        if window is None:
            continue
        first, length = window["span"]
        last = (first + length - 1) % 170 if length else None
        span = f"{first} to {last}" if length else "none"
        opened = open_fraction.get(unit)
        window_rows.append((unit, span, len(window["bins"]), length, "all" if len(window["prefix"]) == 170 else
                            len(window["prefix"]), f"{window['outside']:,}", f"{window['total']:,}",
                            percent(window["total"] / edges), percent(opened) if opened is not None else ""))
    out.append(table(["unit", "bin frame offsets", "active offsets", "window", "prefix offsets",
                      "cycles outside frames", "active cycles", "active", "enable open"], window_rows,
                     "llrrrrrrr"))
    out.append("")
    out.append(f"Work windows measured by the monitor of the duty run over {edges:,} clk cycles: "
               f"{duty['figure']['bin_frames']} bin frames and {duty['figure']['prefix_frames']} prefix frames "
               f"({duty['figure']['run_cycles']:,} cycles), {duty['figure']['idle_cycles']:,} cycles with no slot "
               f"in flight. Offsets run from 0 at frame_start, and a window that ends after offset 169 wraps into "
               f"the next frame. The enable is assumed open for the window plus {arguments.margin_cycles} cycles "
               "on each side in every bin frame, for whole prefix frames where the unit works in them, and in "
               "every active cycle outside frames. Generated.")
    out.append("")
    out.append(".. end windows")
    out.append("")

    # measure a
    out.append(".. start measure-a")
    out.append("")
    a_rows = []
    ranked_a = sorted(measure_a, key=lambda e: -e[5])
    listed = ranked_a[:arguments.groups]
    for path, group, count, internal, leaf, saving, gates, before, conservative in listed:
        a_rows.append((f"``{path}``", count, f"{group['duty']:.3f}", percent(before), gates, f3(mw(internal)),
                       f3(mw(leaf)), f3(mw(saving)), group["rule"] or ""))
    others = ranked_a[arguments.groups:]
    if others:
        a_rows.append((f"{len(others)} other groups", sum(e[2] for e in others), "", "", sum(e[6] for e in others),
                       f3(mw(sum(e[3] for e in others))), f3(mw(sum(e[4] for e in others))),
                       f3(mw(sum(e[5] for e in others))), ""))
    a_rows.append((f"{len(measure_a)} groups", sum(e[2] for e in measure_a), "", "", sum(e[6] for e in measure_a),
                   f3(mw(sum(e[3] for e in measure_a))), f3(mw(sum(e[4] for e in measure_a))),
                   f3(mw(saving_a[0])), ""))
    out.append(table(["register group", "flip-flops", "duty", "open before", "gates", "clock pin mW",
                      "leaf share mW", "saving mW", "rule 7"], a_rows, "lrrrrrrrl"))
    out.append("")
    out.append(f"Estimated saving of a group gate on the load enable of each ungated group with a duty of at most "
               f"{arguments.group_duty} and a saving of more than two gates, beyond the unit enable where the "
               f"group's unit has one: (open before - duty) times its clock pin power and leaf share, less one "
               f"gate of {gate_power * 1e6:.2f} uW (the mean of the {len([n for n in clock_cells if cells[n][0] == 'sg13g2_slgcp_1'])} "
               f"gates of {run}) for each copy of the group. Open before is the unit enable's open fraction, "
               "or 100 % outside the scheduled units. Generated.")
    out.append("")
    out.append(".. end measure-a")
    out.append("")

    # measure b
    out.append(".. start measure-b")
    out.append("")
    b_rows = []
    for unit in SCHEDULED:
        entry = measure_b.get(unit)
        if not entry:
            continue
        b_rows.append((unit, entry["flops"], f3(mw(entry["internal"])), f3(mw(entry["leaf"])),
                       percent(open_fraction[unit]), entry["gates"], f3(mw(entry["saving"])), f3(mw(entry["low"]))))
    b_rows.append(("all", sum(e["flops"] for e in measure_b.values()),
                   f3(mw(sum(e["internal"] for e in measure_b.values()))),
                   f3(mw(sum(e["leaf"] for e in measure_b.values()))), "",
                   sum(e["gates"] for e in measure_b.values()), f3(mw(saving_b[0])), f3(mw(saving_b[1]))))
    out.append(table(["unit", "flip-flops", "clock pin mW", "leaf share mW", "enable open", "gates", "saving mW",
                      "conservative mW"], b_rows, "lrrrrrrr"))
    out.append("")
    out.append("Estimated saving of the unit enables on every flip-flop of each scheduled unit that has no gate "
               "today and is not kept ungated by rule 7, as (1 - open fraction) times its clock pin power and "
               "leaf share, less one gate for every 32 flip-flops. The conservative figure first takes off the "
               f"{residual * 1e6:.2f} uW of internal power that a flip-flop of today's gated groups keeps with "
               "its clock stopped. Generated.")
    out.append("")
    out.append(".. end measure-b")
    out.append("")

    # measure c
    out.append(".. start measure-c")
    out.append("")
    c_rows = []
    for name, cone_count, cone_power, operand_switching, used, unused, cycles, share, saving in measure_c:
        c_rows.append((name, f"{cone_count:,}", f3(mw(cone_power)), f3(mw(operand_switching)),
                       percent(cycles / edges), f"{used:,}", f"{unused:,}", percent(share), f3(mw(saving))))
    c_rows.append(("all", f"{sum(e[1] for e in measure_c):,}", f3(mw(sum(e[2] for e in measure_c))),
                   f3(mw(sum(e[3] for e in measure_c))), "", "", "", "", f3(mw(sum(e[8] for e in measure_c)))))
    out.append(table(["multiplier", "cone cells", "cone mW", "operand data mW", "product used",
                      "operand changes used", "unused", "unused share", "saving mW"], c_rows, "lrrrrrrrr"))
    out.append("")
    out.append("Estimated saving of holding the operands of each multiplier in the cycles in which its product is "
               "not used. The cone is the logic between the operand and product flip-flops in the routed "
               "netlist, shared logic counted once. Operand changes are bit changes counted by the monitor of "
               "the duty run, and the saving is their unused share of the cone's power and of the operand "
               "flip-flops' data power. Generated.")
    out.append("")
    out.append(".. end measure-c")
    out.append("")

    # measure d
    out.append(".. start measure-d")
    out.append("")
    d_rows = []
    for (cell, target), (count, saving, ungated) in sorted(sizing.items()):
        d_rows.append((cell, target, count, f3(mw(ungated)), f3(mw(saving))))
    d_rows.append(("all", "", sum(v[0] for v in sizing.values()), f3(mw(sum(v[2] for v in sizing.values()))),
                   f3(mw(measure_d))))
    out.append(table(["leaf cell", "smaller cell", "leaves", "without gating mW", "saving mW"], d_rows, "llrrr"))
    out.append("")
    out.append(f"Estimated saving of sizing each ungated clk leaf to the smallest buffer whose output transition "
               f"at its load stays within {arguments.leaf_slew_ns:.2f} ns at this corner (load from the leaf's "
               "switching power, input transition 0.08 ns, the Liberty's transition and internal energy "
               "tables scaled to the leaf's own internal power), plus the smaller input pin on the parent, "
               "at the activity that the gating measures leave the leaf. Generated.")
    out.append("")
    out.append(".. end measure-d")
    out.append("")

    # measure e
    out.append(".. start measure-e")
    out.append("")
    e_rows = []
    for path, group, strobe, internal, leaf, saving, conservative in measure_e:
        e_rows.append((f"``{path}``", len(group["flops"]), percent(strobe), f3(mw(internal)), f3(mw(leaf)),
                       f3(mw(saving))))
    e_rows.append(("all", sum(len(e[1]["flops"]) for e in measure_e), "", f3(mw(sum(e[3] for e in measure_e))),
                   f3(mw(sum(e[4] for e in measure_e))), f3(mw(saving_e[0]))))
    out.append(table(["read capture", "flip-flops", "reads", "clock pin mW", "leaf share mW", "saving mW"], e_rows,
                     "lrrrrr"))
    out.append("")
    out.append("Estimated saving of gating each read-capture register with a registered copy of its port's read "
               "strobe (rule 8), from the read strobes counted by the monitor. Generated.")
    out.append("")
    out.append(".. end measure-e")
    out.append("")

    # kept ungated by rule 7
    out.append(".. start kept")
    out.append("")
    kept = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for path, group in groups.items():
        reason = group["rule"]
        if group.get("free"):
            reason = "counts outside its unit's window"
        if not reason or reason == "read capture":
            continue
        ungated = [name for name in group["flops"] if flop_gate[name] is None]
        if not ungated:
            continue
        entry = kept[reason]
        entry[0] += len(ungated)
        entry[1] += sum(rows[name][1] for name in ungated)
        entry[2] += group["leaf_share"] * len(ungated) / len(group["flops"])
        how = chosen.get(path)
        left = how[1] if how else 1.0
        entry[3] += left * (sum(rows[name][1] for name in ungated) + group["leaf_share"])
        if group["unit"] in SCHEDULED:
            entry[4] += (left - open_fraction[group["unit"]]) * (sum(rows[name][1] for name in ungated)
                                                                  + group["leaf_share"])
    kept_rows = []
    for rule, (count, internal, leaf, left, cost) in sorted(kept.items()):
        kept_rows.append((rule, count, f3(mw(internal)), f3(mw(leaf)), f3(mw(left)), f3(mw(cost)) if cost else ""))
    kept_rows.append(("all", sum(v[0] for v in kept.values()), f3(mw(sum(v[1] for v in kept.values()))),
                      f3(mw(sum(v[2] for v in kept.values()))), f3(mw(sum(v[3] for v in kept.values()))),
                      f3(mw(sum(v[4] for v in kept.values())))))
    out.append(table(["kept ungated", "flip-flops", "clock pin mW", "leaf share mW", "left after own enable mW",
                      "against a unit enable mW"], kept_rows, "lrrrrr"))
    out.append("")
    counters = ", ".join(f"``{path}``" for path, group in sorted(groups.items()) if group.get("free"))
    out.append("Flip-flops that rule 7 keeps ungated or on their own load enable, and the frame and step counters "
               f"({counters}) that load outside their unit's window and so stay on the free clock unless slot "
               "control's frame timer replaces them. Left is the clock power that stays after a group gate on their own enable "
               "where measure (a) takes them, and the last column what that costs against the unit enable of the "
               "unit they sit in. Generated.")
    out.append("")
    out.append(".. end kept")
    out.append("")

    # summary
    out.append(".. start summary")
    out.append("")
    measures = [
        ("unit enables (b)", "rule 3", saving_b[0], saving_b[1]),
        ("group gates (a)", "rule 2", saving_a[0], saving_a[1]),
        ("read captures on their strobe (e)", "rule 8", saving_e[0], saving_e[1]),
        ("data isolation of multipliers (c)", "rule 10", saving_c, saving_c),
        ("clock leaf sizing (d)", "layout", measure_d, measure_d),
    ]
    summary_rows = []
    running = [0.0, 0.0]
    for name, rule, saving, conservative in measures:
        running[0] += saving
        running[1] += conservative
        summary_rows.append((name, rule, f2(mw(saving)), f2(mw(running[0])), f2(total - mw(running[0])),
                             f2(mw(conservative)), f2(mw(running[1])), f2(total - mw(running[1]))))
    summary_rows.append(("needed", "", f2(needed), "", f2(arguments.goal_mw), f2(needed), "", f2(arguments.goal_mw)))
    out.append(table(["measure", "rule", "saving mW", "sum mW", "power mW", "conservative mW", "sum mW",
                      "power mW"], summary_rows, "llrrrrrr"))
    out.append("")
    out.append(f"Estimated savings of the measures in the order of application against the {needed:.2f} mW needed "
               f"to bring {run}'s {total:.2f} mW to {arguments.goal_mw:.1f} mW. Each measure counts only what the "
               "measures above it leave. Generated.")
    out.append("")
    out.append(".. end summary")
    out.append("")

    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text("\n".join(out))
    if arguments.group_list:
        with open(arguments.group_list, "w") as handle:
            handle.write("group\tunit\tflip-flops\tgated\tclock pin mW\tdata mW\tleaf share mW\tduty\tkept by\t"
                         "measure\topen after\tsource\n")
            for path, group in ranked:
                how = chosen.get(path, ("", ""))
                kept_by = "counts outside its window" if group.get("free") else (group["rule"] or "")
                handle.write(f"{path}\t{group['unit']}\t{len(group['flops'])}\t{group['gated']}\t"
                             f"{mw(group['internal']):.4f}\t{mw(group['switching']):.4f}\t"
                             f"{mw(group['leaf_share']):.4f}\t{group['duty']:.6f}\t{kept_by}\t{how[0]}\t"
                             f"{how[1] if how[1] == '' else f'{how[1]:.4f}'}\t{group.get('source', '')}\n")
    print(f"power_table: {total:.3f} mW in {len(rows):,} instances, {len(groups)} register groups; measures "
          f"b {mw(saving_b[0]):.2f}, a {mw(saving_a[0]):.2f}, e {mw(saving_e[0]):.2f}, c {mw(saving_c):.2f}, "
          f"d {mw(measure_d):.2f} mW against {needed:.2f} mW; wrote {arguments.output}")


if __name__ == "__main__":
    main()
