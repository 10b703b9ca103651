#!/usr/bin/env python3
"""Copy an OpenRCX rules file with every capacitance scaled, for the max or min RC of a corner."""
import argparse
import sys


def scale(lines, factor):
    out = []
    section = None
    scaled = 0
    for line in lines:
        words = line.split()
        if words[:1] == ["Metal"] and len(words) >= 3:
            section = words[2]
        elif words[:1] == ["END"]:
            section = None

        # rows of a distance table: spacing, coupling, fringe, resistance
        if section not in (None, "RESOVER") and len(words) == 4:
            try:
                values = [float(word) for word in words]
            except ValueError:
                out.append(line)
                continue
            values[1] *= factor
            values[2] *= factor
            out.append(" ".join(f"{value:.6g}" for value in values) + "\n")
            scaled += 1
        else:
            out.append(line)
    return out, scaled


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("rules")
    parser.add_argument("output")
    parser.add_argument("--factor", type=float, required=True)
    args = parser.parse_args()

    with open(args.rules) as stream:
        lines = stream.readlines()
    out, scaled = scale(lines, args.factor)
    if scaled == 0:
        sys.exit(f"scale_rules: no capacitance table found in {args.rules}")
    with open(args.output, "w") as stream:
        stream.writelines(out)
    print(f"scale_rules: {scaled} rows scaled by {args.factor}")


if __name__ == "__main__":
    main()
