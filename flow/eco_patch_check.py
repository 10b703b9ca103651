#!/usr/bin/env python3
"""Check of the patched layout's logic before it is routed: every register, clock gate and macro input and every
output port of the patched database's netlist is simulated against the patched RTL's synthesized netlist on the same
random values at every register output, macro output and input port (flow/eco_patch.py's vectors). A difference
fails the stage, so that a wrong patch is found in seconds, not at the sign-off's equivalence check after routing.
Random vectors prove nothing: the sign-off's equivalence check stays the proof; this check only finds faults early."""
import argparse
import re
import sys

import eco_patch


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist of the patched database")
    parser.add_argument("--liberty", required=True, help="Liberty of the standard cells, for their functions")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--top", default="charente_ce")
    parser.add_argument("--skip-port", action="append", default=[],
                        help="output port (bus name) that the layout drives otherwise, such as the scan outputs")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    pins, blocks = eco_patch.read_lef(arguments.lef)
    patched = eco_patch.Design(arguments.patched, arguments.top, pins, blocks)
    layout = eco_patch.Design(arguments.layout, arguments.top, pins, blocks)
    functions = eco_patch.read_functions(arguments.liberty)

    expected = patched.endpoints()
    found = layout.endpoints()
    compared = []
    for key in sorted(expected):
        register, pin = key
        # clocks, and the scan pins that the layout adds, are not logic of the patched netlist
        if pin in ("CLK", "SCE", "SCD"):
            continue
        if register == "port" and re.sub(r"\[\d+\]$", "", pin) in arguments.skip_port:
            continue
        if key not in found:
            sys.exit(f"eco check: {register}.{pin} of the patched netlist is not in the layout")
        compared.append(key)
    if not compared:
        sys.exit("eco check: nothing to compare")

    words = {}

    def seed_words(leaf):
        if leaf not in words:
            words[leaf] = eco_patch.random_word(leaf)
        return words[leaf]

    wanted = eco_patch.simulate(patched, functions, [expected[key] for key in compared], seed_words)
    got = eco_patch.simulate(layout, functions, [found[key] for key in compared], seed_words)
    differ = [key for key in compared if wanted[expected[key]] != got[found[key]]]

    with open(arguments.report, "w") as stream:
        print(f"eco check: {len(compared)} inputs of registers, clock gates and macros and output ports compared "
              f"on {eco_patch.VECTORS} random vectors, {len(differ)} differ", file=stream)
        for register, pin in differ:
            print("differs", register, pin, file=stream)
    print(open(arguments.report).readline().strip())
    if differ:
        for register, pin in differ[:10]:
            print("eco check: differs", register, pin)
        sys.exit(1)


if __name__ == "__main__":
    main()
