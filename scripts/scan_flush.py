#!/usr/bin/env python3

import argparse
import random
import re
import subprocess
import sys
import time
from pathlib import Path

CHAINS = 8
EXTRA_BITS = 64

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\S+)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
OUTPUT_PINS = {"Q", "X", "Y", "GCLK", "L_HI", "L_LO"}


def fail(message):
    print(f"scan flush: FAIL {message}")
    sys.exit(1)


def net_name(text):
    return text.strip().lstrip("\\").strip()


def read_netlist(path):
    text = Path(path).read_text()
    drivers = {}
    flops = {}
    for match in INSTANCE.finditer(text):
        cell, name = match.group(1), net_name(match.group(2))
        pins = {pin: net_name(net) for pin, net in PIN.findall(match.group(3)) if net}
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or (cell.startswith("RM_") and "DOUT" in pin):
                drivers[net] = (cell, name, pins)
        if "SCD" in pins:
            flops[name] = pins
    return drivers, flops


def trace_back(net, drivers):
    """Follow a net back through buffers and inverters to a port or a scan flop's Q."""
    inverted = False
    for _ in range(64):
        if net.startswith("scan_in["):
            return ("port", int(net[len("scan_in["):-1]), inverted)
        if net not in drivers:
            return ("undriven", net, inverted)
        cell, name, pins = drivers[net]
        if "SCD" in pins:
            return ("flop", name, inverted)
        if re.match(r"sg13g2_(buf|dlygate)", cell):
            net = pins["A"]
        elif cell.startswith("sg13g2_inv_"):
            net = pins["A"]
            inverted = not inverted
        else:
            return ("logic", f"{cell} {name}", inverted)
    return ("deep", net, inverted)


def trace_chains(drivers, flops):
    """Walk each chain back from its scan_out; the members are listed from scan_out to scan_in."""
    chains = []
    for chain in range(CHAINS):
        kind, source, inverted = trace_back(f"scan_out[{chain}]", drivers)
        members = []
        visited = set()
        while kind == "flop":
            if source in visited:
                kind = "loop at"
                break
            visited.add(source)
            members.append(source)
            kind, source, step_inverted = trace_back(flops[source]["SCD"], drivers)
            inverted ^= step_inverted
        if kind != "port":
            chains.append((chain, None, f"scan path ends on {kind} {source}", inverted, members))
        elif source != chain:
            chains.append((chain, None, f"scan_out[{chain}] is reached from scan_in[{source}]", inverted, members))
        else:
            chains.append((chain, len(members), "", inverted, members))
    return chains


def read_report(path):
    lengths = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) < 4 or fields[0] != "chain":
            fail(f"unparsed line in {path}: {line}")
        lengths[int(fields[1])] = (fields[2], int(fields[3]))
    if sorted(lengths) != list(range(CHAINS)):
        fail(f"{path} lists chains {sorted(lengths)}, not 0 to {CHAINS - 1}")
    return lengths


def build_models(args, work):
    cells = work / "cells.v"
    macros = work / "macros.v"
    commands = f"read_liberty -ignore_miss_func {args.liberty}; write_verilog -noattr {cells}"
    if subprocess.run(["yosys", "-q", "-p", commands]).returncode != 0:
        fail("no cell models from the Liberty")
    commands = "; ".join(f"read_liberty -lib {path}" for path in args.macro_liberty)
    if subprocess.run(["yosys", "-q", "-p", f"{commands}; write_verilog -noattr -blackboxes {macros}"]).returncode != 0:
        fail("no macro stubs from the Liberty")
    return [cells, macros]


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a routed netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="scan chain report of the stitch")
    parser.add_argument("--liberty", required=True, help="standard cell Liberty")
    parser.add_argument("--macro-liberty", nargs="+", required=True)
    parser.add_argument("--clock-gate", required=True, help="model of the clock gate cell")
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--result")
    args = parser.parse_args()

    start = time.time()
    for path in [args.netlist, args.chains, args.liberty, args.clock_gate, args.testbench, *args.macro_liberty]:
        if not Path(path).is_file():
            fail(f"missing input {path}")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # chain lengths from the stitch and from the netlist
    expected = read_report(args.chains)
    drivers, flops = read_netlist(args.netlist)
    if not flops:
        fail(f"no scan flip-flops in {args.netlist}")
    traced = trace_chains(drivers, flops)
    structure_faults = []
    for chain, length, problem, _, _ in traced:
        if problem:
            structure_faults.append(f"chain {chain}: {problem}")
        elif length != expected[chain][1]:
            structure_faults.append(f"chain {chain}: {length} flip-flops in the netlist, {expected[chain][1]} stitched")
    print(f"scan flush: {len(flops)} scan flip-flops in {args.netlist}")

    # one pseudo-random pattern a chain, long enough to pass through the longest chain and on
    longest = max(length for _, length in expected.values())
    cycles = 2 * longest + EXTRA_BITS
    patterns = []
    for chain in range(CHAINS):
        generator = random.Random(1000 + chain)
        patterns.append([generator.randint(0, 1) for _ in range(cycles)])
    stimulus = work / "scan_in.txt"
    with stimulus.open("w") as handle:
        for cycle in range(cycles):
            word = sum(patterns[chain][cycle] << chain for chain in range(CHAINS))
            handle.write(f"{word:02x}\n")

    # simulation of the netlist with cells from Liberty
    models = build_models(args, work)
    binary_dir = work / "obj"
    compile_command = [
        "verilator", "--binary", "--timing", "-j", str(args.threads), "--build-jobs", str(args.threads),
        "--x-initial", "unique", "--x-assign", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "-Wno-LATCH", "-Wno-COMBDLY", "-Wno-TIMESCALEMOD",
        "--top-module", "scan_flush_tb", "--Mdir", str(binary_dir), "-o", "scan_flush",
        "-CFLAGS", "-O1", args.testbench, args.clock_gate, args.netlist, *map(str, models),
    ]
    compile_start = time.time()
    with (work / "compile.log").open("w") as log:
        status = subprocess.run(compile_command, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        fail(f"the netlist does not compile, see {work / 'compile.log'}")
    compile_seconds = time.time() - compile_start

    response = work / "scan_out.txt"
    response.unlink(missing_ok=True)
    run_command = [str(binary_dir / "scan_flush"), "+verilator+rand+reset+2", "+verilator+seed+7",
                   f"+stimulus={stimulus}", f"+response={response}", f"+cycles={cycles}"]
    run_start = time.time()
    with (work / "run.log").open("w") as log:
        status = subprocess.run(run_command, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        fail(f"the simulation stopped with status {status}, see {work / 'run.log'}")
    run_seconds = time.time() - run_start

    # after n edges of its clock, scan_out shows the bit shifted in at edge n - length
    samples = {"clk": [], "pclk": []}
    for line in response.read_text().splitlines():
        fields = line.split()
        if len(fields) != 3 or fields[0] not in samples:
            fail(f"unparsed line in {response}: {line}")
        samples[fields[0]].append(fields[2])
    lines = []
    failures = list(structure_faults)
    for chain in range(CHAINS):
        clock, length = expected[chain]
        if clock not in samples:
            fail(f"chain {chain} on unknown clock {clock}")
        outputs = [word[-1 - chain] if len(word) == CHAINS else "x" for word in samples[clock]]
        if len(outputs) != cycles:
            fail(f"{len(outputs)} samples of {clock}, {cycles} expected")
        inverted = traced[chain][3]
        pattern = [str(bit ^ inverted) for bit in patterns[chain]]
        window = range(length, cycles + 1)
        mismatches = sum(outputs[edge - 1] != pattern[edge - length] for edge in window)
        lags = [lag for lag in range(1, cycles - 2 * EXTRA_BITS)
                if all(outputs[edge - 1] == pattern[edge - lag] for edge in range(lag, lag + 2 * EXTRA_BITS + 1))]
        seen = ",".join(map(str, lags)) if lags else "none"
        verdict = "pass" if mismatches == 0 and lags == [length] else "FAIL"
        traced_length = traced[chain][1] if traced[chain][1] is not None else "broken"
        lines.append(f"chain {chain} {clock:<4} length {length:5} traced {traced_length!s:>6} "
                     f"{'inverting ' if inverted else ''}pattern seen after {seen} edges, "
                     f"{mismatches} of {len(window)} bits wrong  {verdict}")
        if verdict != "pass":
            failures.append(f"chain {chain}: pattern seen after {seen} edges, {mismatches} bits wrong")
    for line in lines:
        print(line)
    for fault in structure_faults:
        print(f"structure: {fault}")
    total = sum(length for _, length in expected.values())
    shifting = sum(1 for line in lines if line.endswith("pass"))
    summary = (f"scan flush: {'FAIL' if failures else 'PASS'} {shifting} "
               f"of {CHAINS} chains shift, {total} scan flip-flops, {cycles} edges a clock, "
               f"compile {compile_seconds:.0f} s, run {run_seconds:.1f} s, total {time.time() - start:.0f} s")
    print(summary)
    if args.result:
        Path(args.result).write_text("\n".join(lines + [f"structure: {f}" for f in structure_faults] + [summary]) + "\n")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
