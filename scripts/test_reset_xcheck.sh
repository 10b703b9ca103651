#!/usr/bin/env bash
# usage: scripts/test_reset_xcheck.sh RUNNER WORK TESTBENCH RTL_FILE...
# The reset X check must pass on the RTL, and fail on a copy whose loader holds its profile read strobes while
# the core reset is asserted, as a stopped clock would, and on a missing file.
set -uo pipefail

runner=$1
work=$2
testbench=$3
shift 3
mkdir -p "$work/rtl"

$runner "$work/clean" "$testbench" "$@" > "$work/clean.log" 2>&1
status=$?
tail -1 "$work/clean.log"
if [ $status -ne 0 ]; then
    echo "test: the reset X check fails on the RTL"
    exit 1
fi

# the port-A strobe flip-flops of the loader take no edge while rst_n is low
patched=()
for file in "$@"; do
    if [ "$(basename "$file")" = diag_loader.sv ]; then
        python3 - "$file" "$work/rtl/diag_loader.sv" <<'PY'
import re
import sys
source, target = sys.argv[1:]
text = open(source).read()
text, count = re.subn(r"always_ff @\(posedge clk\) begin(\s*\n\s*pa_men <= 1'b0;)", r"always_ff @(posedge clk) if (rst_n) begin\1",
                      text, count=1)
if count != 1:
    sys.exit("test: the port-A strobe flip-flops were not found in diag_loader.sv")
open(target, "w").write(text)
PY
        [ $? -eq 0 ] || exit 1
        patched+=("$work/rtl/diag_loader.sv")
    else
        patched+=("$file")
    fi
done
if [ ! -f "$work/rtl/diag_loader.sv" ]; then
    echo "test: diag_loader.sv is not among the RTL files"
    exit 1
fi

$runner "$work/held_strobe" "$testbench" "${patched[@]}" > "$work/held_strobe.log" 2>&1
status=$?
grep -m3 'A_MEN' "$work/held_strobe.log"
tail -1 "$work/held_strobe.log"
if [ $status -eq 0 ] || ! grep -q '^xcheck: u_prof[01]\.u_macro\.A_MEN = x during the core reset' "$work/held_strobe.log"; then
    echo "test: the reset X check passes a profile read strobe that keeps its power-up value through the reset"
    exit 1
fi

$runner "$work/missing" "$testbench" "$@" "$work/rtl/no_such.sv" > "$work/missing.log" 2>&1
status=$?
tail -1 "$work/missing.log"
if [ $status -eq 0 ]; then
    echo "test: the reset X check passes with a missing RTL file"
    exit 1
fi
echo "test: the reset X check passes the RTL and fails a read strobe held through the reset and a missing file"
