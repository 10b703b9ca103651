#!/usr/bin/env python3
"""Utilization of a placed DEF: standard cells and macros over the core (the rows' extent)."""

import argparse
import glob
import os
import re
import sys


def fail(message):
    print(f"utilization: FAIL: {message}")
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def lef_masters(paths):
    masters = {}
    for path in paths:
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", read_text(path), re.M | re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"\bCLASS\s+([A-Z]+)(?:\s+([A-Z]+))?", body)
            if not size or not kind:
                fail(f"{path}: {name} has no SIZE or CLASS")
            masters[name] = (float(size.group(1)) * float(size.group(2)), kind.group(1), kind.group(2) or "")
    return masters


def lef_sites(paths):
    sites = {}
    for path in paths:
        for site, body in re.findall(r"^SITE\s+(\S+)(.*?)^END\s+\1\b", read_text(path), re.M | re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sites[site] = (float(size.group(1)), float(size.group(2)))
    return sites


def def_layout(path, sites):
    text = read_text(path)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        fail(f"{path}: no UNITS DISTANCE MICRONS")
    scale = float(units.group(1))

    rows = re.findall(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M)
    if not rows:
        fail(f"{path}: no ROW, so the core is unknown")
    left = bottom = float("inf")
    right = top = float("-inf")
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        if site not in sites:
            fail(f"{path}: row site {site} is in no LEF")
        width, height = sites[site]
        x, y = int(x) / scale, int(y) / scale
        span_x = (int(count_x) - 1) * int(step_x) / scale + width
        span_y = (int(count_y) - 1) * int(step_y) / scale + height
        left, bottom = min(left, x), min(bottom, y)
        right, top = max(right, x + span_x), max(top, y + span_y)

    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END\s+COMPONENTS", text, re.M | re.S)
    if not section:
        fail(f"{path}: no COMPONENTS")
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section.group(2), re.M | re.S)
    if len(components) != int(section.group(1)):
        fail(f"{path}: {len(components)} components read, {section.group(1)} declared")
    return (left, bottom, right, top), components


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("def_file", metavar="DEF")
parser.add_argument("--lef", action="append", default=[], help="LEF with sites and masters (default: the kit's)")
parser.add_argument("--result", help="file for the figures")
arguments = parser.parse_args()

lefs = arguments.lef
if not lefs:
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
            os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
    lefs += sorted(glob.glob(os.path.join(kit, "sg13g2_sram", "lef", "*.lef")))
masters = lef_masters(lefs)
(left, bottom, right, top), components = def_layout(arguments.def_file, lef_sites(lefs))

cell_area = macro_area = 0.0
cells = macros = unplaced = 0
for name, master, rest in components:
    if master not in masters:
        fail(f"{name}: master {master} is in no LEF")
    if not re.search(r"\+\s*(PLACED|FIXED|COVER)\b", rest):
        unplaced += 1
    area, kind, subclass = masters[master]
    if kind == "BLOCK":
        macro_area += area
        macros += 1
    elif kind == "CORE" and subclass != "SPACER":
        cell_area += area
        cells += 1
if unplaced:
    fail(f"{unplaced} components are not placed")

core_area = (right - left) * (top - bottom)
utilization = 100.0 * (cell_area + macro_area) / core_area
figures = [
    ("core_width_um", right - left),
    ("core_height_um", top - bottom),
    ("core_area_um2", core_area),
    ("cell_area_um2", cell_area),
    ("macro_area_um2", macro_area),
    ("utilization_pct", utilization),
]
print(f"core {right - left:.2f} x {top - bottom:.2f} um, {cells} standard cells, {macros} macros")
for key, value in figures:
    print(f"{key} {value:.2f}")
if arguments.result:
    os.makedirs(os.path.dirname(arguments.result) or ".", exist_ok=True)
    with open(arguments.result, "w") as stream:
        stream.writelines(f"{key} {value:.2f}\n" for key, value in figures)
