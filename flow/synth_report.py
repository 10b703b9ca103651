#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

SYNCHRONIZER_MODULES = ("sync_cell", "reset_sync")


def read_usage(path):
    cells = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) == 3 and re.fullmatch(r"\d+", fields[0]) and fields[2] not in ("cells", "ports"):
            count, area = int(fields[0]), float(fields[1])
            previous = cells.get(fields[2], (0, 0.0))
            cells[fields[2]] = (previous[0] + count, previous[1] + area)
    if not cells:
        sys.exit(f"synthesis report: no cells in {path}")
    return cells


def kind(cell):
    if cell.startswith("RM_IHPSG13_"):
        return "macro"
    if re.match(r"sg13g2_s?df", cell):
        return "flip-flop"
    if re.match(r"sg13g2_s?l?gcp", cell) or cell.startswith("sg13g2_slgcp"):
        return "clock gate"
    if re.match(r"sg13g2_dl[hl]", cell):
        return "latch"
    if re.match(r"sg13g2_buf_", cell):
        return "buffer"
    if re.match(r"sg13g2_inv_", cell):
        return "inverter"
    if re.match(r"sg13g2_tie", cell):
        return "tie"
    return "logic"


def synchronizers(netlist):
    # instances of the kept synchronizer modules, by their flat names in the top
    found = []
    text = Path(netlist).read_text()
    pattern = re.compile(r"^\s*((?:%s)\S*)\s+(\\\S+|\w+)\s*\(" % "|".join(SYNCHRONIZER_MODULES), re.M)
    for module, instance in pattern.findall(text):
        found.append(instance.lstrip("\\"))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cell-usage", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--synchronizers", required=True)
    args = parser.parse_args()

    cells = read_usage(args.cell_usage)
    groups = {}
    for cell, (count, area) in cells.items():
        group = groups.setdefault(kind(cell), [0, 0.0])
        group[0] += count
        group[1] += area

    def total(kinds):
        return (sum(groups.get(k, [0, 0])[0] for k in kinds), sum(groups.get(k, [0, 0.0])[1] for k in kinds))

    standard = [k for k in groups if k != "macro"]
    rows = [
        ("all cells", total(groups)),
        ("all cells without buffers", total([k for k in groups if k != "buffer"])),
        ("standard cells", total(standard)),
        ("standard cells without buffers", total([k for k in standard if k != "buffer"])),
        ("logic cells", total(["logic", "buffer", "inverter", "tie"])),
        ("logic cells without buffers", total(["logic", "inverter", "tie"])),
    ]
    rows += [(name, total([name])) for name in ("flip-flop", "clock gate", "latch", "buffer", "inverter", "tie", "macro")]

    lines = [f"{'group':32s} {'cells':>8s} {'area um2':>14s}"]
    for name, (count, area) in rows:
        lines.append(f"{name:32s} {count:8d} {area:14.1f}")
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    found = synchronizers(args.netlist)
    if not found:
        sys.exit(f"synthesis report: no instance of {', '.join(SYNCHRONIZER_MODULES)} in {args.netlist}")
    Path(args.synchronizers).write_text("\n".join(found) + "\n")
    print(f"{len(found)} synchronizer instances")


if __name__ == "__main__":
    main()
