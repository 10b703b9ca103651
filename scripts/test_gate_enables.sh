#!/bin/bash
# usage: DEF=... SPEF=... scripts/test_gate_enables.sh "ROUTER COMMAND" WORK
# The clock gate enable check on the routed layout passes as constrained, and fails on constraints that spoil it.
set -u
router=$1
work=$2
here=$(dirname "$0")
constraints=$(realpath constraints/func.sdc)

failed=0
passed=0
mkdir -p "$work"

# a run with the given constraints must end with the given line
expect() {
    local name=$1 verdict=$2
    if ! SDC=$work/$name.sdc RESULT=$work/$name.txt $router "$here/gate_enables.tcl" > "$work/$name.log" 2>&1 \
            && [ "$verdict" = PASS ]; then
        echo "test_gate_enables: $name: the check failed on constraints that it should pass"
        tail -3 "$work/$name.log"
        failed=$((failed + 1))
    elif ! grep -q -- "$verdict" "$work/$name.log"; then
        echo "test_gate_enables: $name: no '$verdict' in $work/$name.log"
        tail -3 "$work/$name.log"
        failed=$((failed + 1))
    else
        passed=$((passed + 1))
    fi
}

echo "source $constraints" > "$work/clean.sdc"
expect clean "gate_enables: PASS"

# 1.5 ns of setup uncertainty takes every enable below zero
{ echo "source $constraints"; echo "set_clock_uncertainty -setup 1.5 [get_clocks clk]"; } > "$work/late.sdc"
expect late "gate_enables: FAIL: worst clock gate enable slack"

# a false path to the enables leaves them untimed
{
    echo "source $constraints"
    echo 'set_false_path -to [get_pins -of_objects [get_cells -filter "ref_name == sg13g2_slgcp_1" *] -filter "lib_pin_name == GATE"]'
} > "$work/untimed.sdc"
expect untimed "gate_enables: FAIL: .* clock gate enables untimed"

echo "test_gate_enables: $passed passed, $failed failed"
[ $failed -eq 0 ]
