#!/usr/bin/env python3
"""Compares a LEF abstract of charente_ce with release 1.2's outline, pins, pin order and pin layers."""

import argparse
import re
import sys
from pathlib import Path

DESIGN = "charente_ce"
TOOL = "abstract_check"
DEFAULT_REFERENCE = Path(__file__).resolve().parent / "abstract_reference.txt"

# LEF coordinates are on the 5 nm manufacturing grid
TOLERANCE = 0.0025


class CheckError(Exception):
    pass


def read_lef(path):
    """Size and the pins in file order, each with direction, use and (layer, rectangle) shapes."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    macro = None
    size = None
    pins = []
    current = None
    layer = None
    in_obstruction = False
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "MACRO":
            if macro is not None:
                raise CheckError(f"{path}:{number}: a second MACRO {words[1]}")
            macro = words[1]
        elif macro is None:
            continue
        elif in_obstruction:
            if words == ["END"]:
                in_obstruction = False
        elif keyword == "OBS":
            in_obstruction = True
        elif keyword == "SIZE" and current is None:
            if len(words) != 4 or words[2] != "BY":
                raise CheckError(f"{path}:{number}: cannot read '{line.strip()}'")
            size = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            current = {"name": words[1], "direction": None, "use": None, "shapes": []}
            layer = None
        elif current is None:
            continue
        elif keyword == "END" and len(words) == 2 and words[1] == current["name"]:
            pins.append(current)
            current = None
        elif keyword == "DIRECTION":
            current["direction"] = words[1]
        elif keyword == "USE":
            current["use"] = words[1]
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            numbers = words[1:]
            if numbers and numbers[0] == "MASK":
                numbers = numbers[2:]
            if len(numbers) != 4 or layer is None:
                raise CheckError(f"{path}:{number}: cannot read '{line.strip()}'")
            current["shapes"].append((layer, tuple(float(value) for value in numbers)))
        elif keyword == "POLYGON":
            raise CheckError(f"{path}:{number}: pin {current['name']} has a polygon, which the check does not compare")
    if macro != DESIGN:
        raise CheckError(f"{path}: macro {macro}, not {DESIGN}")
    if size is None:
        raise CheckError(f"{path}: no SIZE")
    if current is not None:
        raise CheckError(f"{path}: PIN {current['name']} has no END")
    if not pins:
        raise CheckError(f"{path}: no PIN")
    for pin in pins:
        if pin["direction"] is None or pin["use"] is None or not pin["shapes"]:
            raise CheckError(f"{path}: PIN {pin['name']} lacks a direction, a use or a shape")
    return size, pins


def format_number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def write_reference(lef, reference):
    size, pins = read_lef(lef)
    lines = [
        f"# Release 1.2's abstract of {DESIGN}: its size, then every pin in the abstract's order with direction, use,",
        "# layer and rectangle in um, one line for each shape. Written by scripts/abstract_check.py --write-reference",
        "# from the LEF of release 1.2's views (make views at tag v1.2); antenna figures and obstructions are left out.",
        f"size {format_number(size[0])} {format_number(size[1])}",
    ]
    for pin in pins:
        for layer, box in pin["shapes"]:
            lines.append(" ".join(["pin", pin["name"], pin["direction"], pin["use"], layer]
                                  + [format_number(value) for value in box]))
    Path(reference).write_text("\n".join(lines) + "\n")
    print(f"{TOOL}: wrote {reference}: {len(pins)} pins, {size[0]} by {size[1]} um")


def read_reference(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read the reference {path}: {error.strerror}")
    size = None
    pins = []
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        try:
            if words[0] == "size" and len(words) == 3:
                size = (float(words[1]), float(words[2]))
                continue
            if words[0] == "pin" and len(words) == 9:
                name, direction, use, layer = words[1:5]
                box = tuple(float(value) for value in words[5:])
                if not pins or pins[-1]["name"] != name:
                    pins.append({"name": name, "direction": direction, "use": use, "shapes": []})
                pins[-1]["shapes"].append((layer, box))
                continue
        except ValueError:
            pass
        raise CheckError(f"{path}:{number}: cannot read '{line}'")
    if size is None or not pins:
        raise CheckError(f"{path}: no size or no pin")
    return size, pins


def same_box(first, second):
    return all(abs(a - b) <= TOLERANCE for a, b in zip(first, second))


def compare(lef, reference):
    size, pins = read_lef(lef)
    reference_size, reference_pins = read_reference(reference)
    faults = []

    if not same_box(size, reference_size):
        faults.append(f"size {size[0]} by {size[1]} um, released {reference_size[0]} by {reference_size[1]} um")

    names = [pin["name"] for pin in pins]
    reference_names = [pin["name"] for pin in reference_pins]
    for name in sorted(set(reference_names) - set(names)):
        faults.append(f"no PIN {name}")
    for name in sorted(set(names) - set(reference_names)):
        faults.append(f"PIN {name} is not in the released abstract")
    for name in sorted({name for name in names if names.count(name) > 1}):
        faults.append(f"PIN {name} stands more than once")
    common = [name for name in names if name in reference_names]
    released_order = [name for name in reference_names if name in names]
    if common != released_order:
        place = next(index for index, (new, old) in enumerate(zip(common, released_order)) if new != old)
        faults.append(f"pin order differs at pin {place + 1} of the abstract, {common[place]} where the release has"
                      f" {released_order[place]}")

    by_name = {pin["name"]: pin for pin in pins}
    for released in reference_pins:
        pin = by_name.get(released["name"])
        if pin is None:
            continue
        name = released["name"]
        for key in ("direction", "use"):
            if pin[key] != released[key]:
                faults.append(f"PIN {name} {key} {pin[key]}, released {released[key]}")
        layers = sorted({layer for layer, _ in pin["shapes"]})
        released_layers = sorted({layer for layer, _ in released["shapes"]})
        if layers != released_layers:
            faults.append(f"PIN {name} on {', '.join(layers)}, released on {', '.join(released_layers)}")
            continue
        unmatched = list(released["shapes"])
        extra = []
        for layer, box in pin["shapes"]:
            match = next((shape for shape in unmatched if shape[0] == layer and same_box(shape[1], box)), None)
            if match is None:
                extra.append((layer, box))
            else:
                unmatched.remove(match)
        if extra or unmatched:
            shown = extra[0] if extra else unmatched[0]
            what = "has a shape" if extra else "lacks the released shape"
            faults.append(f"PIN {name} {what} on {shown[0]} at {' '.join(format_number(v) for v in shown[1])}"
                          f" ({len(extra)} new, {len(unmatched)} missing)")

    shapes = sum(len(pin["shapes"]) for pin in pins)
    summary = f"{len(pins)} pins with {shapes} shapes, {size[0]} by {size[1]} um"
    return faults, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", required=True, help="abstract to check, or release 1.2's with --write-reference")
    parser.add_argument("--reference", default=str(DEFAULT_REFERENCE))
    parser.add_argument("--write-reference", action="store_true")
    parser.add_argument("--result", help="file for the verdict line")
    args = parser.parse_args()

    try:
        if args.write_reference:
            write_reference(args.lef, args.reference)
            return 0
        faults, summary = compare(args.lef, args.reference)
    except CheckError as error:
        faults, summary = [str(error)], "not compared"

    for fault in faults:
        print(f"{TOOL}: {fault}")
    verdict = f"{TOOL}: {'FAIL' if faults else 'PASS'}: {summary}"
    if faults:
        verdict += f", {len(faults)} faults"
    print(verdict)
    if args.result:
        Path(args.result).parent.mkdir(parents=True, exist_ok=True)
        Path(args.result).write_text(verdict + "\n")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
