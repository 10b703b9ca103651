#!/usr/bin/env bash
# usage: scripts/test_unit_picture.sh FINAL.def
# The unit table must come out of the final layout, and both scripts must fail on a missing DEF, on a DEF
# whose cells belong to no unit and on a DEF without lane 1.
set -uo pipefail

final=$1
work=build/flow/unit_test
mkdir -p "$work"
failed=0

expect_fail() {
    local log=$1 message=$2
    shift 2
    "$@" > "$log" 2>&1
    local status=$?
    tail -1 "$log"
    if [ $status -eq 0 ] || ! grep -q "$message" "$log"; then
        echo "test: no failure with '$message' from: $*"
        failed=1
    fi
}

# a spoil that no longer matches leaves its copy as the layout has it
check_spoiled() {
    if cmp -s "$final" "$1"; then
        echo "test: FAIL: the spoil left $1 equal to $final"
        failed=1
    fi
}

python3 scripts/unit_picture.py --def "$final" > "$work/clean.log" 2>&1
status=$?
grep 'standard cells' "$work/clean.log"
if [ $status -ne 0 ] || ! grep -q '^lane 1 ' "$work/clean.log"; then
    echo "test: no unit table from the final layout"
    failed=1
fi

expect_fail "$work/missing.log" "no DEF at" python3 scripts/unit_picture.py --def "$work/missing.def"
expect_fail "$work/missing_crossings.log" "no DEF at" python3 scripts/macro_crossings.py --def "$work/missing.def"

# every unit prefix renamed, as in a layout of another design
sed 's/\([ (]\)u_/\1x_/g' "$final" > "$work/other.def"
check_spoiled "$work/other.def"
expect_fail "$work/other.log" "belongs to no unit" python3 scripts/unit_picture.py --def "$work/other.def"

# lane 1 renamed into the sequencer's scope
sed 's/u_solver\.g_lane\\\[1\\\]/u_solver.g_spare\\[1\\]/g' "$final" > "$work/no_lane.def"
check_spoiled "$work/no_lane.def"
expect_fail "$work/no_lane.log" "no cells in lane 1" python3 scripts/unit_picture.py --def "$work/no_lane.def"
expect_fail "$work/no_lane_crossings.log" "no cells in lane 1" \
    python3 scripts/macro_crossings.py --def "$work/no_lane.def"

rm -f "$work/other.def" "$work/no_lane.def"
if [ $failed -ne 0 ]; then
    exit 1
fi
echo "test: unit picture and macro crossings fail on each bad input"
