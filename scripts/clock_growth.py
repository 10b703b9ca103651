#!/usr/bin/env python3
"""Released clock nets whose routed wire has grown by more than a given length from one layout to another."""
import argparse
import sys


def read_lengths(path):
    lengths = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        try:
            name, length = words
            lengths[name] = float(length)
        except ValueError:
            sys.exit(f"clock growth: {path} line {number} is not a name and a length: {line.rstrip()}")
    if not lengths:
        sys.exit(f"clock growth: no clock nets in {path}")
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="clock net lengths of the released layout, in um")
    parser.add_argument("--changed", required=True, help="clock net lengths of the changed layout, in um")
    parser.add_argument("--over", type=float, default=20.0, help="growth to list, in um")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    released = read_lengths(args.released)
    changed = read_lengths(args.changed)
    missing = sorted(set(released) - set(changed))
    grown = sorted(((changed[name] - length, name) for name, length in released.items()
                    if name in changed and changed[name] - length > args.over), reverse=True)
    with open(args.report, "w") as report:
        print(f"released clock nets {len(released)}, gone from the changed layout {len(missing)}, "
              f"longer by more than {args.over:g} um {len(grown)}", file=report)
        for name in missing:
            print(f"gone {name}", file=report)
        for growth, name in grown:
            print(f"longer {name} {released[name]:.1f} um to {changed[name]:.1f} um (+{growth:.1f} um, "
                  f"{100 * growth / released[name]:.1f}%)", file=report)
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
