#!/usr/bin/env python3
"""Verdict of the project's own checks in make signoff, with the misses that signoff/pending lists under a key
without a colon."""
import argparse
import re
import sys

ROW = re.compile(r"^([^\s:]+)\s+(\S.*)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pending", required=True, help="the list of open items")
    parser.add_argument("--checks", required=True, help="every own check that ran, by name")
    parser.add_argument("--failed", default="", help="the own checks that failed, by name")
    args = parser.parse_args()

    checks = args.checks.split()
    failed = args.failed.split()
    unknown = [name for name in failed if name not in checks]
    if unknown:
        print(f"own checks: FAIL failed checks that did not run: {' '.join(unknown)}")
        return 1
    listed = {}
    try:
        with open(args.pending) as stream:
            for line in stream:
                line = line.rstrip("\n")
                if not line.strip() or line.startswith("#"):
                    continue
                key = line.split()[0]
                # a key with a colon is an item of the sign-off, and * its row for any item
                if ":" in key or key == "*":
                    continue
                match = ROW.match(line)
                if not match:
                    print(f"own checks: FAIL unreadable row in {args.pending}: {line.strip()}")
                    return 1
                listed[match.group(1)] = match.group(2)
    except OSError as error:
        print(f"own checks: FAIL {error}")
        return 1

    faults = []
    for name in listed:
        if name not in checks:
            faults.append(f"{name} is listed open but is no own check")
        elif name not in failed:
            faults.append(f"{name} is listed open but passed, so its row must go")
    open_checks = [name for name in failed if name in listed]
    unlisted = [name for name in failed if name not in listed]
    for name in open_checks:
        print(f"open: {name} ({listed[name]})")
    if unlisted:
        faults.append(f"failed: {' '.join(unlisted)}")
    if faults:
        print(f"own checks: FAIL {'; '.join(faults)}")
        return 1
    if open_checks:
        print(f"own checks: OPEN {len(checks) - len(open_checks)} passed, {len(open_checks)} open: {' '.join(open_checks)}")
    else:
        print(f"own checks: PASS {len(checks)} passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
