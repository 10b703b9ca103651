#!/usr/bin/env bash
# usage: scripts/test_reset_xcheck.sh RUNNER WORK TESTBENCH RTL_FILE...
# The four-state reset check must pass on the RTL, and fail on each spoil below with its own line, and on a missing
# file.
set -uo pipefail

runner=$1
work=$2
testbench=$3
shift 3
mkdir -p "$work"

$runner "$work/clean" "$testbench" "$@" > "$work/clean.log" 2>&1
status=$?
grep '^xcheck: .*clock gate enables' "$work/clean.log"
tail -1 "$work/clean.log"
if [ $status -ne 0 ]; then
    echo "test: the reset X check fails on the RTL"
    exit 1
fi

# A spoil that no longer matches the RTL fails the test, since the check would then go untested.
spoiled_run() {
    local name=$1
    local expected=$2
    shift 2
    if ! python3 scripts/spoil.py "tests/spoils/$name.toml" --out "$work/$name/rtl" "$@" > "$work/$name.files"; then
        echo "test: FAIL: the spoil $name no longer applies to the RTL"
        return 1
    fi
    local spoiled
    mapfile -t spoiled < "$work/$name.files"

    $runner "$work/$name" "$testbench" "${spoiled[@]}" > "$work/$name.log" 2>&1
    local status=$?
    grep -m3 "$expected" "$work/$name.log"
    tail -1 "$work/$name.log"
    if [ $status -eq 0 ] || ! grep -q "$expected" "$work/$name.log"; then
        echo "test: the reset X check does not fail the spoil $name with a line matching '$expected'"
        return 1
    fi
}

# port-A strobes of the loader held through the reset
spoiled_run reset_xcheck_loader_strobe '^xcheck: u_prof[01]\.u_macro\.A_MEN = x during the core reset' "$@" || exit 1

# normalizer gate closed during the reset
spoiled_run reset_xcheck_normalizer_gate '^xcheck: u_normalizer\.u_unit_gate enable = [0x] during the core reset' "$@" \
    || exit 1

$runner "$work/missing" "$testbench" "$@" "$work/no_such.sv" > "$work/missing.log" 2>&1
status=$?
tail -1 "$work/missing.log"
if [ $status -eq 0 ]; then
    echo "test: the reset X check passes with a missing RTL file"
    exit 1
fi
echo "test: the reset X check passes the RTL and fails a read strobe held through the reset, a clock gate closed in it and a missing file"
