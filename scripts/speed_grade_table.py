#!/usr/bin/env python3
"""The release layout at the faster clock against the released one: timing by session, failing endpoints by class,
the slow view's minimum period and the synthesized area."""

import argparse
import re
import sys
from pathlib import Path

AREA_GROWTH = 0.03


class TableError(Exception):
    pass


def read(path):
    if not path.is_file():
        raise TableError(f"{path}: missing")
    return path.read_text()


def summary(folder):
    path = folder / "summary.txt"
    values = {}
    for line in read(path).splitlines():
        key, _, value = line.partition(" ")
        values[key] = value.strip()
    needed = ("corner", "period_ns", "setup_wns_ns", "setup_tns_ns", "setup_failing", "hold_wns_ns", "hold_tns_ns",
              "hold_failing")
    missing = [key for key in needed if key not in values]
    if missing:
        raise TableError(f"{path}: no {', '.join(missing)}")
    return values


def rows(path):
    lines = read(path).splitlines()
    if len(lines) < 2:
        raise TableError(f"{path}: no rows")
    header = lines[0].split("\t")
    found = []
    for line in lines[1:]:
        cells = line.split("\t")
        if len(cells) != len(header):
            raise TableError(f"{path}: a row of {len(cells)} cells under {len(header)} columns: {line}")
        found.append(dict(zip(header, cells)))
    return found


def signoff_figures(path):
    match = re.search(r"^figures: (.*)$", read(path), re.M)
    if not match:
        raise TableError(f"{path}: no figures line")
    figures = dict(item.split("=", 1) for item in match.group(1).split() if "=" in item)
    for key in ("period_ns", "setup_slack_ns", "hold_slack_ns"):
        if key not in figures:
            raise TableError(f"{path}: no {key} among the figures")
    return {key: float(value) for key, value in figures.items() if key in ("period_ns", "setup_slack_ns", "hold_slack_ns")}


def closing_brace(text, opening):
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise TableError("an unclosed group in the Liberty view")


def minimum_period(path, clock):
    """The minimum_period constraint of the clock pin, the larger of rise and fall."""
    text = read(path)
    pins = list(re.finditer(rf'\bpin\s*\(\s*"?{re.escape(clock)}"?\s*\)\s*\{{', text))
    if len(pins) != 1:
        raise TableError(f"{path}: {len(pins)} pin groups named {clock}")
    start = pins[0].end() - 1
    block = text[start:closing_brace(text, start) + 1]
    periods = []
    for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", block):
        opening = timing.end() - 1
        group = block[opening:closing_brace(block, opening) + 1]
        if not re.search(r"\btiming_type\s*:\s*minimum_period\s*;", group):
            continue
        for constraint in re.finditer(r"\b(rise|fall)_constraint\s*\([^)]*\)\s*\{\s*values\s*\(\s*\"([^\"]+)\"", group):
            periods.extend(float(value) for value in constraint.group(2).split(","))
    if not periods:
        raise TableError(f"{path}: no minimum_period values on pin {clock}")
    return max(periods)


def standard_cell_area(path):
    match = re.search(r"^standard cells\s+(\d+)\s+([0-9.]+)\s*$", read(path), re.M)
    if not match:
        raise TableError(f"{path}: no line of standard cells")
    return int(match.group(1)), float(match.group(2))


def depth(row):
    if row["depth"] == "-":
        return "-"
    return f"{row['depth']} ({row['logic_depth']})"


def share(row):
    return "-" if row["wire_share"] == "-" else f"{100 * float(row['wire_share']):.1f}%"


def buffered(row):
    if row["buffer_ns"] == "-":
        return "-"
    return f"{100 * float(row['buffer_ns']) / float(row['data_path_ns']):.1f}%"


def build(arguments):
    work = arguments.work
    sessions = {}
    for corner in ("slow", "fast"):
        for period in (arguments.release_period, arguments.period):
            folder = work / f"{corner}_{period}"
            values = summary(folder)
            if abs(float(values["period_ns"]) - float(period)) > 1e-4 or values["corner"] != corner:
                raise TableError(f"{folder}: timed at {values['period_ns']} ns, {values['corner']} corner")
            sessions[(corner, period)] = values

    lines = ["release layout against the faster clock, sign-off's parasitics, func", ""]
    lines.append(f"{'corner':8} {'period':>7} {'setup wns':>10} {'setup tns':>10} {'failing':>8} "
                 f"{'hold wns':>10} {'hold tns':>10} {'failing':>8}")
    for (corner, period), values in sessions.items():
        lines.append(f"{corner:8} {period:>7} {values['setup_wns_ns']:>10} {values['setup_tns_ns']:>10} "
                     f"{values['setup_failing']:>8} {values['hold_wns_ns']:>10} {values['hold_tns_ns']:>10} "
                     f"{values['hold_failing']:>8}")

    # control against sign-off's own figures of the same layout at the released clock
    figures = signoff_figures(arguments.signoff_log)
    if abs(figures["period_ns"] - float(arguments.release_period)) > 1e-4:
        raise TableError(f"{arguments.signoff_log}: sign-off timed {figures['period_ns']} ns, "
                         f"not {arguments.release_period} ns")
    setup_here = float(sessions[("slow", arguments.release_period)]["setup_wns_ns"])
    hold_here = min(float(sessions[(corner, arguments.release_period)]["hold_wns_ns"]) for corner in ("slow", "fast"))
    lines.append("")
    lines.append(f"control at {arguments.release_period} ns: setup {setup_here:.4f} ns here, "
                 f"{figures['setup_slack_ns']:.4f} ns by sign-off, "
                 f"{1000 * abs(setup_here - figures['setup_slack_ns']):.1f} ps apart")
    lines.append(f"control at {arguments.release_period} ns: hold {hold_here:.4f} ns here, "
                 f"{figures['hold_slack_ns']:.4f} ns by sign-off, "
                 f"{1000 * abs(hold_here - figures['hold_slack_ns']):.1f} ps apart")

    # classes of the failing setup endpoints, slow corner, faster clock
    folder = work / f"slow_{arguments.period}"
    classes = rows(folder / "classes.tsv")
    clear = rows(folder / "clear_path.tsv")
    if len(clear) != 1:
        raise TableError(f"{folder / 'clear_path.tsv'}: {len(clear)} rows, not one")
    counted = sum(int(row["endpoints"]) for row in classes)
    failing = int(sessions[("slow", arguments.period)]["setup_failing"])
    if counted != failing:
        raise TableError(f"{folder}: the classes hold {counted} endpoints of {failing} failing")
    lines.append("")
    lines.append(f"failing setup endpoints at {arguments.period} ns, slow corner, by class; a class that does not "
                 f"fail shows its worst slack")
    lines.append(f"{'class':32} {'endpoints':>9} {'worst':>8} {'tns':>8} {'depth':>8} {'path':>7} {'wire':>6} "
                 f"{'buffers':>7}  start -> end")
    for row in classes + clear:
        lines.append(f"{row['class']:32} {row['endpoints']:>9} {row['worst_ns']:>8} {row['tns_ns']:>8} "
                     f"{depth(row):>8} {row['data_path_ns']:>7} {share(row):>6} {buffered(row):>7}  "
                     f"{row['start']} -> {row['end']}")
    other = [row for row in classes if row["class"] == "other"]
    if other and int(other[0]["endpoints"]) > 0:
        lines.append(f"other: start units {other[0]['start_units']}; end units {other[0]['end_units']}")
    lines.append(f"depth: cells between start and end, in brackets those that are not buffers, inverters or delay "
                 f"cells; path: data path from the launching clock pin, ns; wire: net delay over that path; buffers: delay "
                 f"of the buffers, inverters and delay cells over that path")
    lines.append(f"TEST clear path: {clear[0]['endpoints']} of {clear[0]['pins']} BIST pins by the reset clear path "
                 f"check, {clear[0]['slack_here_ns']} ns on its worst path with sign-off's cell Liberty")

    # the view that a chip times the block by
    period = minimum_period(arguments.liberty, "clk")
    lines.append("")
    lines.append(f"slow view {arguments.liberty.name}: clk minimum period {period:.3f} ns, "
                 f"{period - float(arguments.period):+.3f} ns against {arguments.period} ns")

    cells, area = standard_cell_area(arguments.synth_area)
    lines.append(f"synthesized standard cells: {cells} cells, {area:,.1f} um2; {100 * AREA_GROWTH:.0f}% over it is "
                 f"{area * (1 + AREA_GROWTH):,.1f} um2 ({area * AREA_GROWTH:,.1f} um2 for every fix together)")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", type=Path, required=True, help="folder of the timing sessions")
    parser.add_argument("--period", required=True, help="faster clk period, ns, as the folders name it")
    parser.add_argument("--release-period", required=True, help="released clk period, ns, as the folders name it")
    parser.add_argument("--signoff-log", type=Path, required=True, help="log of the sign-off run of the same layout")
    parser.add_argument("--liberty", type=Path, required=True, help="slow Liberty view of the same layout")
    parser.add_argument("--synth-area", type=Path, required=True, help="synthesis area report")
    parser.add_argument("--output", type=Path, required=True)
    arguments = parser.parse_args()
    try:
        lines = build(arguments)
    except (TableError, ValueError, KeyError) as error:
        print(f"speed_grade_table: FAIL: {error}")
        return 1
    arguments.output.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
