#!/bin/bash
# usage: CORNER=slow|fast DEF=... SPEF=... scripts/test_clear_path.sh "ROUTER COMMAND" WORK
# The reset clear path check reads the routed layout as it stands, and fails on inputs spoiled from that reading.
set -u
router=$1
work=$2
here=$(dirname "$0")
constraints=$(realpath constraints/func.sdc)
corner=${CORNER:-slow}

failed=0
passed=0
mkdir -p "$work"

run() {
    local name=$1
    shift
    env "$@" RESULT="$work/$name.txt" $router "$here/clear_path.tcl" > "$work/$name.log" 2>&1
}

# a spoiled run must fail and print the given line
spoiled() {
    local name=$1 line=$2
    shift 2
    if run "$name" "$@"; then
        echo "test_clear_path: $name: the check passed on a spoiled input"
        return 1
    fi
    if ! grep -q -- "$line" "$work/$name.log"; then
        echo "test_clear_path: $name: no '$line' in $work/$name.log"
        tail -3 "$work/$name.log"
        return 1
    fi
}

count() {
    if "$@"; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
}

field() {
    awk -v key="$1" '$1 == key { print $2 }' "$2"
}

# the check's uncertainty of one kind, as its report of the worst path of that kind shows it
uncertainty() {
    sed -n "/^worst $1 path\$/,/slack (/p" "$work/clean.log" | awk '/clock uncertainty/ { print ($1 < 0 ? -$1 : $1); exit }'
}

# clean reading of the layout; its verdict is the check's own, so a negative slack is allowed here
run clean SDC="$constraints"
setup_slack=$(field clear_path_setup_slack_ns "$work/clean.txt" 2>/dev/null)
hold_slack=$(field clear_path_hold_slack_ns "$work/clean.txt" 2>/dev/null)
setup_endpoint=$(field clear_path_setup_endpoint "$work/clean.txt" 2>/dev/null)
setup_uncertainty=$(uncertainty setup)
hold_uncertainty=$(uncertainty hold)
verdict=$(grep '^clear_path: ' "$work/clean.log" | grep -v 'FAIL: worst \(setup\|hold\) slack')
if [ -z "$setup_slack" ] || [ -z "$hold_slack" ] || [ -z "$setup_endpoint" ] \
        || [ -z "$setup_uncertainty" ] || [ -z "$hold_uncertainty" ] \
        || { [ -n "$verdict" ] && [ "$verdict" != "clear_path: PASS" ]; }; then
    echo "test_clear_path: clean: no slacks, endpoint or uncertainties, or a failure other than a slack, in $work/clean.log"
    tail -3 "$work/clean.log"
    echo "test_clear_path: 0 passed, 1 failed"
    exit 1
fi
echo "test_clear_path: clean $corner: setup $setup_slack ns at $setup_endpoint, hold $hold_slack ns," \
    "uncertainty $setup_uncertainty and $hold_uncertainty ns"
passed=$((passed + 1))

# Each spoil adds the clean slack, where it is positive, and 0.1 ns to the uncertainty of its kind, so the slack
# must come out 0.1 ns under the clean one or under zero, whichever is lower.
spoil_uncertainty() {
    local kind=$1 uncertainty=$2 slack=$3
    local added=$(awk -v slack="$slack" 'BEGIN { printf "%.3f", (slack > 0 ? slack : 0) + 0.1 }')
    local expected=$(awk -v slack="$slack" 'BEGIN { printf "%.3f", (slack < 0 ? slack : 0) - 0.1 }')
    {
        echo "source $constraints"
        echo "set_clock_uncertainty -$kind [expr {$uncertainty + $added}] [get_clocks clk]"
    } > "$work/$kind.sdc"
    spoiled "$kind" "clear_path: FAIL: worst $kind slack" SDC="$work/$kind.sdc" || return 1
    local found=$(field clear_path_${kind}_slack_ns "$work/$kind.txt" 2>/dev/null)
    if [ -z "$found" ] || ! awk -v found="$found" -v expected="$expected" \
            'BEGIN { exit !(found - expected < 0.003 && expected - found < 0.003) }'; then
        echo "test_clear_path: $kind: slack '$found' ns where $expected ns was expected"
        return 1
    fi
}
count spoil_uncertainty setup "$setup_uncertainty" "$setup_slack"
count spoil_uncertainty hold "$hold_uncertainty" "$hold_slack"

# the worst endpoint taken out of timing
{ echo "source $constraints"; echo "set_false_path -to [get_pins {$setup_endpoint}]"; } > "$work/untimed.sdc"
count spoiled untimed "clear_path: FAIL: 1 of [0-9]* BIST pins have no setup path through the clear" SDC="$work/untimed.sdc"

# constraints that turn the clear arcs off leave no path
{ echo "source $constraints"; echo "set ::sta_preset_clear_arcs_enabled 0"; } > "$work/arcs.sdc"
count spoiled arcs "clear_path: FAIL: no setup path" SDC="$work/arcs.sdc"

# parasitics that are not there
count spoiled missing "clear_path: FAIL: SPEF: cannot read" SDC="$constraints" SPEF="$work/missing.spef"

echo "test_clear_path: $passed passed, $failed failed"
[ $failed -eq 0 ]
