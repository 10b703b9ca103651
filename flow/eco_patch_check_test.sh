#!/bin/bash
# The patch check must pass on the patched database's netlist as it is, and fail on copies of it with one fault
# each: the inputs of a new cell with an inverted input exchanged (as a patch that took nand2b for symmetric would
# make), and a new register's data input taken from another net.
# usage: flow/eco_patch_check_test.sh WORK PATCHED_NETLIST LAYOUT_NETLIST CHECK_ARGUMENTS...
set -u
work=$1
patched=$2
layout=$3
shift 3
here=$(dirname "$0")
mkdir -p "$work"
failed=0


if python3 "$here/eco_patch_check.py" --patched "$patched" --layout "$layout" --report "$work/clean.txt" "$@" \
    > "$work/clean.log" 2>&1; then
    echo "eco check test: clean netlist passes"
else
    echo "eco check test: FAIL, the clean netlist fails: $(tail -1 "$work/clean.log")"
    failed=1
fi

# each spoiler writes a copy of the netlist with one fault, and names it
python3 - "$layout" "$work" <<'PY' || { echo "eco check test: FAIL, no spoiled copy written"; exit 1; }
import re
import sys
source, work = sys.argv[1:]
text = open(source).read()

# the inputs of the first new two-input cell with an inverted input, exchanged
found = re.search(r"sg13g2_nand2b_\d\s+eco1_cell\d+\s*\((.*?)\);", text, re.S)
if not found:
    sys.exit("no new nand2b cell")
body = found.group(1)
a = re.search(r"\.A_N\(([^()]*)\)", body).group(1)
b = re.search(r"\.B\(([^()]*)\)", body).group(1)
if a.strip() == b.strip():
    sys.exit("the cell's inputs are one net")
swapped = body.replace(f".A_N({a})", ".A_N(@@B@@)").replace(f".B({b})", f".B({a})").replace("@@B@@", b)
open(f"{work}/swapped_inputs.v", "w").write(text[:found.start(1)] + swapped + text[found.end(1):])

# the data input of u_memory_test.test_q taken from the net of the first other new register's output
register = re.search(r"(sg13g2_s?dfrbp\w*\s+\\?u_memory_test\.test_q\S*\s*\()(.*?)\);", text, re.S)
other = re.search(r"sg13g2_s?dfrbp\w*\s+\\?u_memory_test\.(?!test_q)\S+\s*\(.*?\.Q\(([^()]*)\)", text, re.S)
if not register or not other:
    sys.exit("no new registers u_memory_test.test_q and another")
body = re.sub(r"\.D\([^()]*\)", f".D({other.group(1)})", register.group(2), count=1)
open(f"{work}/moved_data.v", "w").write(text[:register.start(2)] + body + text[register.end(2):])
PY

for case in swapped_inputs moved_data; do
    if python3 "$here/eco_patch_check.py" --patched "$patched" --layout "$work/$case.v" --report "$work/$case.txt" "$@" \
        > "$work/$case.log" 2>&1; then
        echo "eco check test: FAIL, $case passes"
        failed=1
    else
        echo "eco check test: $case caught: $(head -1 "$work/$case.txt")"
    fi
    rm -f "$work/$case.v"
done
[ $failed = 0 ] && echo "eco check test: PASS" || { echo "eco check test: FAIL"; exit 1; }
