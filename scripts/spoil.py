#!/usr/bin/env python3
"""Writes a self-test's spoiled copy of one of a run's files, and the run's file list with the copy in its place."""
import argparse
import os
import re
import sys
import tomllib

KEYS = {"file": str, "pattern": str, "replacement": str, "count": int, "reason": str}


class SpoilError(Exception):
    pass


def load(path):
    try:
        with open(path, "rb") as stream:
            spoil = tomllib.load(stream)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise SpoilError(f"{path}: {error}")
    unknown = sorted(set(spoil) - set(KEYS))
    if unknown:
        raise SpoilError(f"{path}: unknown key {', '.join(unknown)}")
    for key, kind in KEYS.items():
        if key not in spoil:
            raise SpoilError(f"{path}: no {key}")
        if type(spoil[key]) is not kind:
            raise SpoilError(f"{path}: {key} is not a {kind.__name__}")
    if spoil["count"] < 1:
        raise SpoilError(f"{path}: count {spoil['count']}, at least 1 expected")
    if not spoil["reason"].strip():
        raise SpoilError(f"{path}: empty reason")
    try:
        spoil["compiled"] = re.compile(spoil["pattern"], re.M)
    except re.error as error:
        raise SpoilError(f"{path}: pattern: {error}")
    return spoil


def apply(spoil_path, files, output):
    spoil = load(spoil_path)
    chosen = [name for name in files if os.path.basename(name) == spoil["file"]]
    if len(chosen) != 1:
        raise SpoilError(f"{spoil_path}: {len(chosen)} files named {spoil['file']} among the {len(files)} given")
    source = chosen[0]
    try:
        with open(source) as stream:
            text = stream.read()
    except OSError as error:
        raise SpoilError(f"{spoil_path}: {error}")
    try:
        spoiled, count = spoil["compiled"].subn(spoil["replacement"], text)
    except re.error as error:
        raise SpoilError(f"{spoil_path}: replacement: {error}")
    if count != spoil["count"]:
        raise SpoilError(f"{spoil_path}: {count} matches in {source}, {spoil['count']} expected")
    if spoiled == text:
        raise SpoilError(f"{spoil_path}: the replacement leaves {source} unchanged")

    target = os.path.join(output, spoil["file"])
    if os.path.abspath(target) == os.path.abspath(source):
        raise SpoilError(f"{spoil_path}: the copy would overwrite {source}")
    os.makedirs(output, exist_ok=True)
    with open(target, "w") as stream:
        stream.write(spoiled)
    return [target if name == source else name for name in files]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spoil", help="the spoil's description (tests/spoils/NAME.toml)")
    parser.add_argument("--out", required=True, help="folder for the spoiled copy")
    parser.add_argument("files", nargs="+", help="the run's files")
    args = parser.parse_args()
    try:
        files = apply(args.spoil, args.files, args.out)
    except (OSError, SpoilError) as error:
        print(f"spoil: FAIL: {error}", file=sys.stderr)
        return 1
    for name in files:
        print(name)
    return 0


if __name__ == "__main__":
    sys.exit(main())
