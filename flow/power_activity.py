#!/usr/bin/env python3
"""Toggle density and duty of every net at the top of the design, from a simulation's SAIF."""

import argparse
import re
import sys
from pathlib import Path


def tokens(text):
    for match in re.finditer(r'\(|\)|"[^"]*"|(?:\\.|[^\s()])+', text):
        yield match.group(0)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_saif(path):
    """Duration in ns, and scopes, name, toggle count and share of the time high of every net."""
    frames = []
    scopes = []
    nets = []
    header = {}
    for token in tokens(Path(path).read_text()):
        if token == "(":
            frames.append({"kind": None, "values": [], "counts": {}})
            continue
        if not frames:
            continue
        frame = frames[-1]
        if token != ")":
            if frame["kind"] is None:
                frame["kind"] = unescape(token)
            else:
                frame["values"].append(token)
                if frame["kind"] == "INSTANCE" and len(frame["values"]) == 1:
                    scopes.append(unescape(token))
            continue
        frames.pop()
        kind = frame["kind"]
        parent = frames[-1] if frames else None
        if kind == "INSTANCE":
            scopes.pop()
        elif kind in ("DURATION", "TIMESCALE"):
            header[kind] = " ".join(frame["values"])
        elif kind in ("T0", "T1", "TZ", "TX", "TB", "TC", "IG") and parent is not None:
            parent["counts"][kind] = float(frame["values"][0])
        elif parent is not None and parent["kind"] == "NET" and "TC" in frame["counts"]:
            nets.append((tuple(scopes), kind, frame["counts"]["TC"], frame["counts"].get("T1", 0.0)))
    match = re.fullmatch(r"(\d+)\s*(fs|ps|ns|us)", header.get("TIMESCALE", ""))
    if "DURATION" not in header or match is None:
        sys.exit(f"power activity: no DURATION or TIMESCALE in {path}")
    unit_ns = int(match.group(1)) * {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}[match.group(2)]
    duration = float(header["DURATION"])
    return duration * unit_ns, [(s, n, c, high / duration) for s, n, c, high in nets]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("saif")
    parser.add_argument("--scope", required=True, help="instance path of the design, such as power_activity/bench/dut")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    duration, nets = read_saif(args.saif)
    scope = tuple(args.scope.split("/"))
    lines = []
    for scopes, name, toggles, duty in nets:
        if scopes == scope:
            lines.append(f"{name} {toggles / duration:.6g} {duty:.6g}")
    if not lines:
        sys.exit(f"power activity: no signal under {args.scope} in {args.saif}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"power activity: {len(lines)} nets over {duration / 1000:.1f} us")


if __name__ == "__main__":
    main()
