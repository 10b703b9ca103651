#!/bin/bash
# usage: test_check_timing.sh TIMING_DIR WORK_DIR SLOW_CORNER FAST_CORNER CHECK_ARGUMENTS...
set -u
timing=$1
work=$2
slow=$3
fast=$4
shift 4
check=$(dirname "$0")/check_timing.py

for corner in "$slow" "$fast"; do
    for kind in ports reference; do
        if [ ! -s "$timing/${kind}_$corner.txt" ]; then
            echo "test_check_timing: FAIL: no $timing/${kind}_$corner.txt; run make chip-trial first"
            exit 1
        fi
    done
done

rm -rf "$work"
mkdir -p "$work"
failed=0

# a case's copies equal to the trial's reports
unchanged() {
    local file
    for file in "$timing"/ports_*.txt "$timing"/reference_*.txt; do
        cmp -s "$file" "$1/$(basename "$file")" || return 1
    done
}

# copy the trial's reports, let the spoil edit them, and run the check on what is left
run_case() {
    local name=$1 expect=$2 spoil=$3
    shift 3
    local case=$work/$name
    mkdir -p "$case"
    cp "$timing"/ports_*.txt "$timing"/reference_*.txt "$case"/
    (cd "$case" && eval "$spoil")
    if [ "$expect" = fail ] && unchanged "$case"; then
        echo "WRONG: $name: the spoil left every report as the trial wrote it"
        failed=1
        return
    fi
    local reports=() references=()
    for corner in "$slow" "$fast"; do
        [ -f "$case/ports_$corner.txt" ] && reports+=("$case/ports_$corner.txt")
        [ -f "$case/reference_$corner.txt" ] && references+=("$case/reference_$corner.txt")
    done
    python3 "$check" "${reports[@]}" --references "${references[@]}" "$@" > "$case/check.log" 2>&1
    local status=$?
    if [ "$expect" = pass ] && [ $status -eq 0 ] && grep -q '^check_timing: PASS$' "$case/check.log"; then
        echo "passes as it should: $name"
    elif [ "$expect" = fail ] && [ $status -ne 0 ] && grep -q '^check_timing: FAIL' "$case/check.log"; then
        echo "fails as it should: $name: $(grep -m1 '^miss: \|FAIL' "$case/check.log")"
    else
        echo "WRONG: $name should $expect, exit $status:"
        tail -5 "$case/check.log"
        failed=1
    fi
}

run_case untouched pass ":" "$@"

# a slack below zero
run_case negative_setup fail "sed -i 's/^\(pin est_ready in clk\) [-0-9.]*/\1 -0.100/' ports_$slow.txt" "$@"
# the block's clock arrives a nanosecond later, so the inputs break their hold budget
run_case late_block_clock fail "awk '\$1 == \"clock\" && \$2 == \"clk\" { \$5 += 1 } { print }' ports_$fast.txt > new \
    && mv new ports_$fast.txt" "$@"
# a report cut short
run_case no_end fail "sed -i '/^end$/d' ports_$fast.txt" "$@"
# a line that the check does not know
run_case unparsed_line fail "sed -i '3i slack of everything is fine' ports_$slow.txt" "$@"
# a block pin left out
run_case missing_pin fail "sed -i '/^pin rx_valid /d' ports_$slow.txt" "$@"
# a stream pin without a timed path
run_case no_path fail "sed -i 's/^\(pin est_valid out clk\) .*/\1 - - - -/' ports_$fast.txt" "$@"
# one corner not reported
run_case missing_corner fail "rm ports_$fast.txt" "$@"
# a reference without its clock
run_case missing_reference fail "sed -i '/^reference pclk /d' reference_$slow.txt" "$@"

if [ $failed -ne 0 ]; then
    echo "test_check_timing: FAIL"
    exit 1
fi
echo "test_check_timing: PASS"
