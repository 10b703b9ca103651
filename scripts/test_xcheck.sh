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

# est_valid flip-flop without reset value
if ! python3 scripts/spoil.py tests/spoils/xcheck_est_valid_reset.toml --out "$work/rtl" "$@" > "$work/files.txt"; then
    echo "test: FAIL: the reset spoil of est_valid no longer applies to the RTL"
    exit 1
fi
mapfile -t spoiled < "$work/files.txt"

$runner "$work/no_reset" "$testbench" "${spoiled[@]}" > "$work/no_reset.log" 2>&1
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
