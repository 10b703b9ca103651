#!/bin/bash
# usage: DEF=... SPEF=... scripts/test_gate_enables.sh "ROUTER COMMAND" WORK
# The clock gate enable check on the routed layout passes as constrained, and fails on constraints that spoil it.
set -u
router=$1
work=$2
here=$(dirname "$0")
constraints=$(realpath constraints/func.sdc)
clocks=constraints/clocks.sdc

failed=0
passed=0
rm -rf "$work"
mkdir -p "$work"

# a run with the given constraints must end with the given line
expect() {
    local name=$1 verdict=$2
    if ! SDC=$work/$name.sdc RESULT=$work/$name.txt $router "$here/gate_enables.tcl" > "$work/$name.log" 2>&1 \
            && [ "$verdict" = "gate_enables: PASS" ]; then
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

# worst slack in a run's result
worst_slack() {
    awk '$1 == "gate_enable_slack_ns" && $2 ~ /^-?[0-9]+(\.[0-9]+)?$/ { print $2 }' "$work/$1.txt" 2>/dev/null
}

echo "source $constraints" > "$work/clean.sdc"
expect clean "gate_enables: PASS"
slack=$(worst_slack clean)
if [ -z "$slack" ]; then
    echo "test_gate_enables: FAIL: no worst enable slack in $work/clean.txt"
    exit 1
fi

# setup uncertainty of clk, from the last line of the clock constraints that sets it
uncertainty=$(python3 - "$clocks" <<'PY'
import re
import sys
value = None
for number, line in enumerate(open(sys.argv[1]), 1):
    code = line.split("#", 1)[0].strip()
    if "set_clock_uncertainty" not in code:
        continue
    match = re.fullmatch(r"set_clock_uncertainty((?:\s+-(?:setup|hold))*)\s+(\d+(?:\.\d+)?)\s+"
                         r"\[(all_clocks|get_clocks\s+\{?\s*(\w+)\s*\}?)\]", code)
    if not match:
        sys.exit(f"test_gate_enables: FAIL: {sys.argv[1]}:{number}: unparsed clock uncertainty: {code}")
    options = match.group(1).split()
    if options and "-setup" not in options:
        continue
    if match.group(3) == "all_clocks" or match.group(4) == "clk":
        value = match.group(2)
if value is None:
    sys.exit(f"test_gate_enables: FAIL: {sys.argv[1]} sets no setup uncertainty for clk")
print(value)
PY
)
if [ -z "$uncertainty" ]; then
    exit 1
fi

# The enable that is worst as constrained is made late by 0.1 ns, with its own slack added to clk's setup
# uncertainty, so that the case follows the layout.
late=$(awk -v uncertainty="$uncertainty" -v slack="$slack" 'BEGIN { printf "%.3f", uncertainty + slack + 0.1 }')
echo "test_gate_enables: worst enable slack $slack ns, setup uncertainty of clk $uncertainty ns, late case $late ns"
{ echo "source $constraints"; echo "set_clock_uncertainty -setup $late [get_clocks clk]"; } > "$work/late.sdc"
expect late "gate_enables: FAIL: worst clock gate enable slack"
late_slack=$(worst_slack late)
if [ -z "$late_slack" ] \
        || ! awk -v slack="$late_slack" 'BEGIN { exit !(slack > -0.11 && slack < -0.09) }'; then
    echo "test_gate_enables: late: worst slack '${late_slack}' ns, about -0.100 ns expected"
    failed=$((failed + 1))
fi

# a false path to the enables leaves them untimed
{
    echo "source $constraints"
    echo 'set_false_path -to [get_pins -of_objects [get_cells -filter "ref_name == sg13g2_slgcp_1" *] -filter "lib_pin_name == GATE"]'
} > "$work/untimed.sdc"
expect untimed "gate_enables: FAIL: .* clock gate enables untimed"

echo "test_gate_enables: $passed passed, $failed failed"
[ $failed -eq 0 ]
