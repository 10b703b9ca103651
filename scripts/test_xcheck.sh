#!/usr/bin/env bash
# usage: scripts/test_xcheck.sh RUNNER WORK TESTBENCH RTL_FILE...
# The X check must pass on the RTL and fail on a copy whose est_valid flip-flop has lost its reset value,
# and on a missing file.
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
    echo "test: the X check fails on the RTL"
    exit 1
fi

# valid_q of the output stage keeps its asynchronous reset but is no longer cleared by it
patched=()
for file in "$@"; do
    if [ "$(basename "$file")" = estimate_out.sv ]; then
        python3 - "$file" "$work/rtl/estimate_out.sv" <<'PY'
import re
import sys
source, target = sys.argv[1:]
text = open(source).read()
text, count = re.subn(r"(if \(!rst_n\) begin\s*\n)\s*valid_q <= 1'b0;\n", r"\1", text, count=1)
if count != 1:
    sys.exit("test: the reset of valid_q was not found in estimate_out.sv")
open(target, "w").write(text)
PY
        [ $? -eq 0 ] || exit 1
        patched+=("$work/rtl/estimate_out.sv")
    else
        patched+=("$file")
    fi
done
if [ ! -f "$work/rtl/estimate_out.sv" ]; then
    echo "test: estimate_out.sv is not among the RTL files"
    exit 1
fi

$runner "$work/no_reset" "$testbench" "${patched[@]}" > "$work/no_reset.log" 2>&1
status=$?
grep -m3 'est_valid' "$work/no_reset.log"
tail -1 "$work/no_reset.log"
if [ $status -eq 0 ] || ! grep -q '^xcheck: est_valid = ' "$work/no_reset.log"; then
    echo "test: the X check passes an est_valid flip-flop without reset value"
    exit 1
fi

$runner "$work/missing" "$testbench" "$@" "$work/rtl/no_such.sv" > "$work/missing.log" 2>&1
status=$?
tail -1 "$work/missing.log"
if [ $status -eq 0 ]; then
    echo "test: the X check passes with a missing RTL file"
    exit 1
fi
echo "test: the X check passes the RTL and fails an est_valid without reset value and a missing file"
