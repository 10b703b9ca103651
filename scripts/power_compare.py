#!/usr/bin/env python3
"""Release 1.2's power tables beside release 2.0's, by kind, unit and register group."""

import argparse
import re
import shlex
import sys
from pathlib import Path


class TableError(Exception):
    pass


def section(text, name, source):
    match = re.search(rf"^\.\. start {name}\n(.*?)^\.\. end {name}$", text, re.S | re.M)
    if not match:
        raise TableError(f"{source}: no section '{name}'")
    return match.group(1)


def first_table(block, source, name):
    lines = block.splitlines()
    rules = [index for index, line in enumerate(lines) if re.fullmatch(r"=+( +=+)*", line)]
    if len(rules) < 3:
        raise TableError(f"{source}: section '{name}' holds no table")
    spans = [match.span() for match in re.finditer(r"=+", lines[rules[0]])]

    def cells(line):
        values = []
        for position, (start, end) in enumerate(spans):
            stop = spans[position + 1][0] if position + 1 < len(spans) else len(line)
            values.append(line[start:stop].strip())
        return values

    header = cells(lines[rules[0] + 1])
    rows = []
    for line in lines[rules[1] + 1:rules[2]]:
        if not line.strip():
            continue
        rows.append(dict(zip(header, cells(line))))
    if not rows:
        raise TableError(f"{source}: section '{name}' has an empty table")
    return rows


def number(row, key, source):
    text = row.get(key, "")
    try:
        return float(text.replace(",", ""))
    except ValueError:
        raise TableError(f"{source}: '{text}' in column '{key}' is not a number") from None


def read_tables(path):
    if not path.is_file():
        raise TableError(f"{path}: missing")
    text = path.read_text()
    tables = {name: first_table(section(text, name, path), path, name) for name in ("kinds", "units", "groups")}
    run = re.search(r"--run ('[^']*'|\S+)", text)
    if not run:
        raise TableError(f"{path}: the generator's command line names no run")
    tables["run"] = shlex.split(run.group(1))[0]
    return tables


def table(header, rows):
    widths = [max(len(str(value)) for value in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    out = [rule, "  ".join(str(value).ljust(width) for value, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        cells = []
        for index, (value, width) in enumerate(zip(row, widths)):
            cells.append(str(value).ljust(width) if index == 0 else str(value).rjust(width))
        out.append("  ".join(cells).rstrip())
    out.append(rule)
    return out


def unit_clock(row, source):
    return sum(number(row, key, source) for key in ("gates mW", "leaves mW", "gated leaves mW"))


def read_group_list(path):
    if not path.is_file():
        raise TableError(f"{path}: missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t")[:5] != ["group", "unit", "flip-flops", "gated", "clock pin mW"]:
        raise TableError(f"{path}: not a group list of scripts/power_table.py")
    groups = {}
    for number_, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) < 8:
            raise TableError(f"{path}:{number_}: {len(fields)} fields")
        try:
            flops, gated = int(fields[2]), int(fields[3])
            clock, duty = float(fields[4]), float(fields[7])
        except ValueError:
            raise TableError(f"{path}:{number_}: unreadable row") from None
        state = "yes" if gated == flops else "no" if gated == 0 else f"{gated} of {flops}"
        groups[fields[0]] = {"flip-flops": flops, "clock": clock, "gated": state, "duty": duty}
    if not groups:
        raise TableError(f"{path}: no groups")
    return groups


def compare(before, after, after_groups, renames, groups):
    old, new = before["run"], after["run"]
    out = []

    # kinds
    rows = []
    old_kinds = {row["cells"]: row for row in before["kinds"]}
    for row in after["kinds"]:
        kind = row["cells"]
        if kind not in old_kinds:
            raise TableError(f"kind '{kind}' of {new} is missing in {old}")
        was = number(old_kinds[kind], "total mW", old)
        now = number(row, "total mW", new)
        if was == 0 and now == 0:
            continue
        rows.append([kind, f"{was:.2f}", f"{now:.2f}", f"{now - was:+.2f}"])
    out += [".. start kinds", ""]
    out += table(["cells", f"{old} mW", f"{new} mW", "change mW"], rows)
    out += ["", f"Instance power by kind, workload run at the typical corner, {old} against {new}. Generated.", "",
            ".. end kinds", ""]

    # units
    rows = []
    old_units = {row["unit"]: row for row in before["units"]}
    for row in after["units"]:
        unit = row["unit"]
        if unit not in old_units:
            raise TableError(f"unit '{unit}' of {new} is missing in {old}")
        was = old_units[unit]
        flops_was = number(was, "internal mW", old) + number(was, "switching mW", old)
        flops_now = number(row, "internal mW", new) + number(row, "switching mW", new)
        rows.append([unit, was["flip-flops"], was["gated"], f"{flops_was:.2f}", f"{unit_clock(was, old):.2f}",
                     row["gated"], f"{flops_now:.2f}", f"{unit_clock(row, new):.2f}"])
    out += [".. start units", ""]
    out += table(["unit", "flip-flops", f"gated ({old})", "flip-flops mW", "gates and leaves mW",
                  f"gated ({new})", "flip-flops mW", "gates and leaves mW"], rows)
    out += ["", f"Flip-flops by unit, {old} (first three figures) against {new} (last three). Flip-flop power is the "
            "flip-flops' own internal and switching power; gates and leaves are the clock gates and clock leaves that "
            "serve them, a leaf counted in every unit that it drives. Generated.", "", ".. end units", ""]

    # groups
    rows = []
    for row in before["groups"][:groups]:
        name = row["register group"].strip("`")
        later = renames.get(name, name)
        now = after_groups.get(later)
        if now is None:
            raise TableError(f"group {name} of {old} has no group in {new}; name it with --rename")
        shown = f"``{name}``" if later == name else f"``{name}`` (``{later}``)"
        rows.append([shown, row["flip-flops"], f"{number(row, 'clock pin mW', old):.3f}", row["gated"],
                     f"{now['clock']:.3f}", now["gated"], f"{now['duty']:.3f}"])
    out += [".. start groups", ""]
    out += table(["register group", "flip-flops", f"clock pin mW ({old})", "gated", f"clock pin mW ({new})",
                  "gated", "duty"], rows)
    out += ["", f"The {groups} register groups of {old} with the most clock pin power, and the same groups in {new}, "
            "with their load duty on the workload. Generated.", "", ".. end groups"]
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, type=Path, help="generated power tables of release 1.2")
    parser.add_argument("--after", required=True, type=Path, help="generated power tables of release 2.0")
    parser.add_argument("--after-groups", required=True, type=Path, help="group list of release 2.0's tables")
    parser.add_argument("--rename", nargs=2, action="append", default=[], metavar=("OLD", "NEW"),
                        help="a group of release 1.2 under its name in release 2.0")
    parser.add_argument("--groups", type=int, default=20, help="largest groups of the first release to list")
    parser.add_argument("--output", required=True, type=Path)
    arguments = parser.parse_args()
    try:
        lines = compare(read_tables(arguments.before), read_tables(arguments.after),
                        read_group_list(arguments.after_groups), dict(arguments.rename), arguments.groups)
    except TableError as error:
        print(f"power_compare: FAIL {error}")
        return 1
    command = " ".join(shlex.quote(argument) for argument in sys.argv)
    arguments.output.write_text(f".. Generated by {command}\n.. Do not edit. Run the command again instead.\n\n"
                                + "\n".join(lines) + "\n")
    print(f"power_compare: wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
