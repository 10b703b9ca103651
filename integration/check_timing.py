#!/usr/bin/env python3
"""Hold the trial's port timing at each corner to the interface's budgets and print the table by port group."""
import argparse
import math
import re
import sys

GROUPS = {
    "rx": ("rx_",),
    "est": ("est_",),
    "prof": ("prof_",),
    "apb": ("psel", "penable", "pwrite", "paddr", "pwdata", "prdata", "pready", "pslverr"),
}

CLOCK_REFERENCES = {"clk_reference": "clk", "pclk_reference": "pclk"}

BUDGET_LINE = re.compile(
    r"^\s*(set_input_delay|set_output_delay)\s+\{\*\}\$::(\w+)\s+-(max|min)\s+([-0-9.]+)"
    r"\s+\[get_ports\s+(\{[^}]*\}|[^\s\]]+)\]\s*$"
)


class CheckError(Exception):
    pass


def group_of(pin):
    base = pin.split("[")[0]
    for group, prefixes in GROUPS.items():
        if any(base == prefix or (prefix.endswith("_") and base.startswith(prefix)) for prefix in prefixes):
            return group
    return None


def port_pattern(text):
    return re.compile("^" + ".*".join(re.escape(part) for part in text.split("*")) + "$")


def read_budgets(paths):
    """Input and output delays of the block's ports, as (port pattern, in or out, max or min, clock, ns)."""
    budgets = []
    for path in paths:
        with open(path) as stream:
            for count, line in enumerate(stream, 1):
                if not line.strip() or line.lstrip().startswith("#"):
                    continue
                found = BUDGET_LINE.match(line)
                if not found:
                    raise CheckError(f"{path}:{count}: not a port budget: {line.strip()}")
                command, reference, kind, value, ports = found.groups()
                if reference not in CLOCK_REFERENCES:
                    raise CheckError(f"{path}:{count}: unknown clock reference {reference}")
                direction = "in" if command == "set_input_delay" else "out"
                for port in ports.strip("{}").split():
                    budgets.append((port_pattern(port), direction, kind, CLOCK_REFERENCES[reference], float(value)))
    if not budgets:
        raise CheckError("no port budget was read")
    return budgets


def budget_of(budgets, pin, direction, kind):
    found = [(clock, value) for pattern, side, which, clock, value in budgets
             if side == direction and which == kind and pattern.match(pin)]
    if len(found) != 1:
        raise CheckError(f"{len(found)} {kind} budgets name {pin} as an {direction}put")
    return found[0]


def lef_pins(path):
    """Signal pins of the block's abstract, with their direction."""
    pins = {}
    text = open(path).read()
    for name, body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.S | re.M):
        direction = re.search(r"DIRECTION (\w+)", body)
        use = re.search(r"USE (\w+)", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        pins[name] = {"INPUT": "in", "OUTPUT": "out"}.get(direction.group(1) if direction else "", "?")
    if not pins:
        raise CheckError(f"{path}: no pin")
    return pins


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise CheckError(f"{where}: {text} is not a number")
    if not math.isfinite(value):
        raise CheckError(f"{where}: {text} is not a finite number")
    return value


def read_report(path):
    report = {"clocks": {}, "registers": {}, "pins": {}}
    ended = False
    with open(path) as stream:
        for count, line in enumerate(stream, 1):
            where = f"{path}:{count}"
            words = line.split()
            if ended:
                raise CheckError(f"{where}: text after the end: {line.strip()}")
            if words[:1] == ["corner"] and len(words) == 2:
                report["corner"] = words[1]
            elif words[:1] == ["clock"] and len(words) == 5:
                report["clocks"][words[1]] = [number(word, where) for word in words[2:]]
            elif words[:1] == ["registers"] and len(words) == 6:
                report["registers"][words[1]] = [number(word, where) for word in words[2:]]
            elif words[:1] == ["pin"] and len(words) == 8 and words[2] in ("in", "out"):
                name, direction, clock = words[1:4]
                if name in report["pins"]:
                    raise CheckError(f"{where}: {name} is written twice")
                if words[4:] == ["-"] * 4:
                    figures = None
                else:
                    figures = dict(zip(("setup", "hold", "late", "early"), (number(word, where) for word in words[4:])))
                report["pins"][name] = (direction, clock, figures)
            elif words == ["end"]:
                ended = True
            else:
                raise CheckError(f"{where}: unparsed line: {line.strip()}")
    if "corner" not in report:
        raise CheckError(f"{path}: no corner line")
    for clock in CLOCK_REFERENCES.values():
        if clock not in report["clocks"]:
            raise CheckError(f"{path}: no clock line for {clock}")
        if clock not in report["registers"]:
            raise CheckError(f"{path}: no registers line for {clock}")
    if not report["pins"]:
        raise CheckError(f"{path}: no pin lines")
    if not ended:
        raise CheckError(f"{path}: no end line, the report is cut short")
    return report


def read_references(path):
    """Arrival at the budgets' reference register of each clock, counted from the block's clock pin: {clock: ns}."""
    corner = None
    references = {}
    ended = False
    with open(path) as stream:
        for count, line in enumerate(stream, 1):
            where = f"{path}:{count}"
            words = line.split()
            if ended:
                raise CheckError(f"{where}: text after the end: {line.strip()}")
            if words[:1] == ["corner"] and len(words) == 2:
                corner = words[1]
            elif words[:1] == ["reference"] and len(words) == 4:
                references[words[1]] = number(words[2], where)
            elif words == ["end"]:
                ended = True
            else:
                raise CheckError(f"{where}: unparsed line: {line.strip()}")
    if corner is None or not ended:
        raise CheckError(f"{path}: no corner line or no end line")
    for clock in CLOCK_REFERENCES.values():
        if clock not in references:
            raise CheckError(f"{path}: no reference for {clock}")
    return corner, references


def margins(report, pin, direction, clock, figures, budgets, reference):
    """Budget margins of the top's share of the path at one pin: setup and hold, in ns."""
    period, clock_early, clock_late = report["clocks"][clock]
    kind_clock, longest = budget_of(budgets, pin, direction, "max")
    kind_clock_min, shortest = budget_of(budgets, pin, direction, "min")
    if kind_clock != clock or kind_clock_min != clock:
        raise CheckError(f"{pin}: budgets count from {kind_clock}, the report times it on {clock}")
    early = clock_early + reference
    late = clock_late + reference
    if direction == "in":
        return early + longest - figures["late"], figures["early"] - (late + shortest)
    return figures["late"] - (late + period - longest), (early - shortest) - figures["early"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="port report of each corner")
    parser.add_argument("--lef", required=True, help="the block's abstract")
    parser.add_argument("--budgets", nargs="+", required=True, help="the block's port budget constraints")
    parser.add_argument("--references", nargs="+", required=True, help="reference arrivals of each corner")
    parser.add_argument("--no-arc", nargs="*", default=[], help="block pins that may have no timing arc")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--result", help="file for the table")
    args = parser.parse_args()

    try:
        budgets = read_budgets(args.budgets)
        references = {}
        for path in args.references:
            corner, figures = read_references(path)
            if corner in references:
                raise CheckError(f"{path}: a second reference of the {corner} corner")
            references[corner] = figures
        expected = {pin: direction for pin, direction in lef_pins(args.lef).items() if group_of(pin)}
        reports = {}
        for path in args.reports:
            report = read_report(path)
            if report["corner"] in reports:
                raise CheckError(f"{path}: a second report of the {report['corner']} corner")
            reports[report["corner"]] = report
        missing = [corner for corner in args.corners if corner not in reports or corner not in references]
        if missing:
            raise CheckError(f"no report or reference of the {' and '.join(missing)} corner")

        failures = []
        table = {}
        for corner in args.corners:
            report = reports[corner]
            absent = sorted(set(expected) - set(report["pins"]))
            if absent:
                raise CheckError(f"{corner}: {len(absent)} block pins are not in the report, such as {absent[0]}")
            extra = sorted(set(report["pins"]) - set(expected))
            if extra:
                raise CheckError(f"{corner}: the report names {extra[0]}, which is no port of the groups")
            for pin, (direction, clock, figures) in sorted(report["pins"].items()):
                if direction != expected[pin]:
                    raise CheckError(f"{corner}: {pin} is an {direction}put in the report and an {expected[pin]}put "
                                     "in the LEF")
                if figures is None:
                    if pin not in args.no_arc:
                        failures.append(f"{corner}: {pin} has no timed path to or from a top register")
                    continue
                setup_margin, hold_margin = margins(report, pin, direction, clock, figures, budgets,
                                                    references[corner][clock])
                row = table.setdefault((group_of(pin), direction), {}).setdefault(corner, {})
                for key, value in (("setup", figures["setup"]), ("hold", figures["hold"]),
                                   ("setup budget", setup_margin), ("hold budget", hold_margin)):
                    if key not in row or value < row[key][0]:
                        row[key] = (value, pin)
                    if value < 0:
                        failures.append(f"{corner}: {pin} {key} {value:.3f} ns")
            for pin in args.no_arc:
                if pin in report["pins"] and report["pins"][pin][2] is not None:
                    failures.append(f"{corner}: {pin} is listed as without an arc, but it has one")
            if not any(corner in row for row in table.values()):
                raise CheckError(f"{corner}: no pin has a timed path")
    except (CheckError, OSError) as error:
        print(f"check_timing: FAIL: {error}")
        return 1

    keys = ("setup", "hold", "setup budget", "hold budget")
    lines = []
    for corner in args.corners:
        lines.append(f"{corner} corner, worst slack and budget margin (ns)")
        lines.append(f"{'group':<6}{'pins':<9}" + "".join(f"{key:>14}" for key in keys))
        for group in GROUPS:
            for direction in ("in", "out"):
                row = table.get((group, direction), {}).get(corner)
                if row is None:
                    continue
                figures = "".join(f"{row[key][0]:>14.3f}" for key in keys)
                lines.append(f"{group:<6}{direction + 'puts':<9}{figures}")
        lines.append("")
    for corner in args.corners:
        for key in keys:
            value, pin = min(row[corner][key] for row in table.values())
            lines.append(f"{corner}: worst {key} {value:.3f} ns at {pin}")
    for corner in args.corners:
        for clock in CLOCK_REFERENCES.values():
            count, _, mean, _ = reports[corner]["registers"][clock]
            _, clock_early, clock_late = reports[corner]["clocks"][clock]
            offset = mean - ((clock_early + clock_late) / 2 + references[corner][clock])
            lines.append(f"{corner}: {count:.0f} {clock} port registers, mean clock {offset:+.3f} ns on the reference")
    lines.append(f"no arc, as listed: {' '.join(args.no_arc) if args.no_arc else 'none'}")
    verdict = "check_timing: PASS" if not failures else f"check_timing: FAIL: {len(failures)} misses"
    lines.extend(f"miss: {failure}" for failure in failures[:20])
    lines.append(verdict)
    text = "\n".join(lines)
    print(text)
    if args.result:
        with open(args.result, "w") as stream:
            stream.write(text + "\n")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
