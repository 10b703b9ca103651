#!/usr/bin/env python3
"""Applies every planted fault's patch and every self-test's spoil to a copy of the design, without running them."""
import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spoil  # noqa: E402

MARK = "deliberate test bug"
MARK_LINES = 3


class DryRunError(Exception):
    pass


def read_toml(path):
    try:
        with open(path, "rb") as stream:
            return tomllib.load(stream)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise DryRunError(f"{path}: {error}")


def faults(configs):
    found = []
    seen = set()
    queue = list(configs)
    while queue:
        config = os.path.normpath(queue.pop(0))
        if config in seen:
            continue
        seen.add(config)
        data = read_toml(config)
        include = data.get("include", [])
        queue.extend([include] if isinstance(include, str) else include)
        for number, fault in enumerate(data.get("fault", []), 1):
            found.append((config, number, fault))
    return found


# files named by the patch's headers, one path component stripped as patch -p1 does
def touched(patch_path):
    names = []
    with open(patch_path) as stream:
        for line in stream:
            if not line.startswith(("--- ", "+++ ")):
                continue
            name = line[4:].split("\t")[0].strip()
            if name == "/dev/null":
                continue
            parts = name.split("/", 1)
            if len(parts) != 2 or not parts[1] or parts[1].startswith("/") or ".." in parts[1].split("/"):
                raise DryRunError(f"unusable file name '{name}'")
            if parts[1] not in names:
                names.append(parts[1])
    return names


def copy_project(files, target):
    for name in files:
        os.makedirs(os.path.join(target, os.path.dirname(name)), exist_ok=True)
        shutil.copy2(name, os.path.join(target, name))


def run_patch(patch_path, copy, options):
    result = subprocess.run(
        ["patch", "-p1", "--batch", "--forward", "--no-backup-if-mismatch", "--reject-file=-", *options,
         "-d", copy, "-i", os.path.abspath(patch_path)],
        capture_output=True, text=True)
    return result.returncode, (result.stdout + result.stderr).strip()


# The patch goes in with no fuzz and no reversed hunks, which is stricter than patch -p1 alone, so that a context
# line that moved or changed is seen here even where the sign-off would still place the hunk.
def try_patch(patch_path, design_files):
    with open(patch_path) as stream:
        head = [next(stream, "") for _ in range(MARK_LINES)]
    if not any(MARK in line for line in head):
        raise DryRunError(f"its first {MARK_LINES} lines do not say '{MARK}'")
    names = touched(patch_path)
    if not names:
        raise DryRunError("it names no file")
    missing = [name for name in names if not os.path.isfile(name)]
    if missing:
        raise DryRunError(f"{', '.join(missing)} not in the project")
    files = sorted(set(design_files) | set(names))

    with tempfile.TemporaryDirectory(prefix="dry_run_") as copy:
        copy_project(files, copy)
        status, output = run_patch(patch_path, copy, ["--fuzz=0"])
        if status == 0:
            unchanged = [name for name in names if os.path.isfile(os.path.join(copy, name))
                         and open(name, "rb").read() == open(os.path.join(copy, name), "rb").read()]
            if unchanged:
                raise DryRunError(f"it leaves {', '.join(unchanged)} unchanged")
            return names, re.findall(r"offset (-?\d+) line", output)

    lines = [line for line in output.splitlines()
             if line and not line.startswith("patching file") and "succeeded" not in line]
    message = "; ".join(lines[:3]) or f"patch exit {status}"
    with tempfile.TemporaryDirectory(prefix="dry_run_") as copy:
        copy_project(files, copy)
        fuzzy_status, _ = run_patch(patch_path, copy, ["--dry-run"])
    if fuzzy_status == 0:
        message += " (it applies with fuzz, so its context needs refreshing)"
    raise DryRunError(message)


def try_spoil(spoil_path, design_files):
    with tempfile.TemporaryDirectory(prefix="dry_run_") as copy:
        spoiled = spoil.apply(spoil_path, design_files, copy)
    return [name for name in spoiled if name not in design_files]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json", help="the design's description, for its RTL list")
    parser.add_argument("--config", action="append",
                        help="sign-off configuration with [[fault]] entries (default: every signoff/*.toml)")
    parser.add_argument("--spoils", default="tests/spoils", help="folder of the self-tests' spoils")
    args = parser.parse_args()

    failures = []
    try:
        with open(args.design) as stream:
            design = json.load(stream)
        design_files = design["files"]
        # the model's self-test has spoils too
        spoiled_files = design_files + [design["model"]]
        configs = args.config or sorted(glob.glob("signoff/*.toml"))
        entries = faults(configs)
    except (OSError, KeyError, ValueError, DryRunError) as error:
        print(f"dry run: FAIL: {error}")
        return 1
    absent = [name for name in design_files if not os.path.isfile(name)]
    if absent:
        print(f"dry run: FAIL: {args.design} names missing files {', '.join(absent)}")
        return 1

    patches = []
    for config, number, fault in entries:
        label = fault.get("name", f"{config} fault {number}")
        if "patch" not in fault:
            print(f"fault {label}: no patch, its build is not tried here")
            continue
        patch_path = fault["patch"]
        if patch_path in patches:
            continue
        patches.append(patch_path)
        try:
            names, moved = try_patch(patch_path, design_files)
        except (OSError, UnicodeDecodeError, DryRunError) as error:
            print(f"FAIL patch {patch_path}: {error}")
            failures.append(patch_path)
            continue
        note = f" (offset {', '.join(moved)})" if moved else ""
        print(f"patch {patch_path}: applies to {', '.join(names)}{note}")

    spoils = sorted(glob.glob(os.path.join(args.spoils, "*.toml")))
    for spoil_path in spoils:
        try:
            copies = try_spoil(spoil_path, spoiled_files)
        except (OSError, spoil.SpoilError) as error:
            print(f"FAIL spoil {spoil_path}: {str(error).removeprefix(spoil_path + ': ')}")
            failures.append(spoil_path)
            continue
        print(f"spoil {spoil_path}: applies to {', '.join(os.path.basename(name) for name in copies)}")

    if not patches:
        print(f"dry run: FAIL: no fault patch in {', '.join(configs) or 'signoff/'}")
        return 1
    if not spoils:
        print(f"dry run: FAIL: no spoil in {args.spoils}")
        return 1
    if failures:
        print(f"dry run: FAIL: {len(failures)} of {len(patches)} patches and {len(spoils)} spoils do not apply: "
              f"{', '.join(failures)}")
        return 1
    print(f"dry run: PASS: {len(patches)} patches and {len(spoils)} spoils apply")
    return 0


if __name__ == "__main__":
    sys.exit(main())
