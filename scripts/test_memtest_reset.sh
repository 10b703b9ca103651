#!/usr/bin/env bash
# usage: scripts/test_memtest_reset.sh WORK
# The memory test reset sweep must pass on the RTL, and fail on each spoil below with the assertion's own line, and on
# a missing file.
set -uo pipefail

if [ $# -ne 1 ]; then
    echo "usage: scripts/test_memtest_reset.sh WORK"
    exit 2
fi
work=$1
rm -rf "$work"
mkdir -p "$work"
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')

scripts/memtest_reset.sh "$work/clean" "${rtl[@]}" > "$work/clean.log" 2>&1
status=$?
tail -2 "$work/clean.log"
if [ $status -ne 0 ]; then
    echo "test: the memory test reset sweep fails on the RTL"
    exit 1
fi

# A spoil that no longer matches the RTL fails the test, since the sweep would then go untested.
spoiled_run() {
    local name=$1
    local expected=$2
    if ! python3 scripts/spoil.py "tests/spoils/$name.toml" --out "$work/$name/rtl" "${rtl[@]}" > "$work/$name.files"; then
        echo "test: FAIL: the spoil $name no longer applies to the RTL"
        return 1
    fi
    local spoiled
    mapfile -t spoiled < "$work/$name.files"

    scripts/memtest_reset.sh "$work/$name/run" "${spoiled[@]}" > "$work/$name.log" 2>&1
    local status=$?
    grep -m3 "$expected" "$work/$name.log"
    tail -2 "$work/$name.log"
    if [ $status -eq 0 ] || ! grep -q "$expected" "$work/$name.log"; then
        echo "test: the memory test reset sweep does not fail the spoil $name with a line matching '$expected'"
        return 1
    fi
}

# the single-port wrapper's assertion of the cycle before a change of BIST_EN, also under the core reset
spoiled_run memtest_reset_assertion_sp \
    'Assertion failed in .*\.u_rx\.bist_enable_quiet: .*\.u_rx\.bist_enable_quiet: BIST_EN changed next to a cycle with MEN or BIST_MEN active' \
    || exit 1

# the same for both ports of the two-port wrapper
spoiled_run memtest_reset_assertion_tp \
    'Assertion failed in .*\.u_prof0\.a_bist_enable_quiet: .*\.u_prof0\.a_bist_enable_quiet: BIST_EN changed next to a cycle with A_MEN or A_BIST_MEN active' \
    || exit 1
if ! grep -q 'u_prof[01]\.b_bist_enable_quiet: BIST_EN changed next to a cycle with B_MEN or B_BIST_MEN active' \
        "$work/memtest_reset_assertion_tp.log"; then
    echo "test: the memory test reset sweep does not fire the port-B assertion on the spoil memtest_reset_assertion_tp"
    exit 1
fi

scripts/memtest_reset.sh "$work/missing" "${rtl[@]}" "$work/no_such.sv" > "$work/missing.log" 2>&1
status=$?
tail -1 "$work/missing.log"
if [ $status -eq 0 ]; then
    echo "test: the memory test reset sweep passes with a missing RTL file"
    exit 1
fi
echo "test: the memory test reset sweep passes the RTL and fails the assertions without their reset term and a missing file"
