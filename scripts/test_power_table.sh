#!/usr/bin/env bash
# usage: scripts/test_power_table.sh INSTANCES.tsv POWER_TABLE_ARGUMENTS...
# The generator must pass on the instance table and fail on a copy with an unreadable row, a copy with a row
# left out, a copy whose row total is not the sum of its parts, and a missing table.
# POWER_TEST_DIR sets the work folder (default build/power_test).
set -uo pipefail

instances=$1
shift
work=${POWER_TEST_DIR:-build/power_test}
mkdir -p "$work"

expect_failure() {
    local label=$1 table=$2 message=$3
    python3 scripts/power_table.py --instances "$table" "${arguments[@]}" --output "$work/$label.rst" \
        > "$work/$label.log" 2>&1
    local status=$?
    cat "$work/$label.log"
    if [ $status -eq 0 ] || ! grep -q "$message" "$work/$label.log"; then
        echo "test: the generator passes $label"
        exit 1
    fi
}

# a spoil that no longer matches leaves its copy as the run wrote it
check_spoiled() {
    if cmp -s "$instances" "$1"; then
        echo "test: FAIL: the spoil left $1 equal to $instances"
        exit 1
    fi
}

arguments=("$@")
python3 scripts/power_table.py --instances "$instances" "${arguments[@]}" --output "$work/clean.rst" \
    > "$work/clean.log" 2>&1
status=$?
tail -1 "$work/clean.log"
if [ $status -ne 0 ]; then
    echo "test: the generator fails on the instance table"
    exit 1
fi

# a power field replaced by text in the first flip-flop row
awk -F'\t' 'BEGIN { OFS = "\t" } !done && $2 ~ /^sg13g2_sdf/ { $3 = "n/a"; done = 1 } { print }' "$instances" \
    > "$work/unreadable.tsv"
check_spoiled "$work/unreadable.tsv"
expect_failure unreadable "$work/unreadable.tsv" "is not a number"

# the first leaf of the ungated clk tree left out, so that the rows no longer add up to the run's total
awk -F'\t' '!done && $1 ~ /^clkbuf_leaf_[0-9]+_clk$/ { done = 1; next } { print }' "$instances" > "$work/short.tsv"
check_spoiled "$work/short.tsv"
expect_failure short "$work/short.tsv" "rows add up to"

# a row whose total is not the sum of its parts
awk -F'\t' 'BEGIN { OFS = "\t" } !done && $2 ~ /^sg13g2_sdf/ { $6 = $6 * 2; done = 1 } { print }' "$instances" \
    > "$work/unbalanced.tsv"
check_spoiled "$work/unbalanced.tsv"
expect_failure unbalanced "$work/unbalanced.tsv" "is not the sum of its parts"

expect_failure missing "$work/no_such.tsv" "no instance table"

echo "test: power_table passes the instance table and fails an unreadable row, a left-out row, an unbalanced row and a missing table"
