#!/usr/bin/env bash
# usage: DEF=ROUTED.def SPEF=SLOW.spef scripts/test_solver_stages.sh "ROUTER_RUN" WORK
# The stage slacks must fail, each time for its own reason, on a missing SPEF, on a SPEF without the parasitics
# of 100 nets, on a copy of the DEF whose reciprocal unit is renamed so that four stages match nothing, and on
# constraints that bound the paths into the reciprocal's rounding stage to 2 ns, which sinks that stage alone.
set -uo pipefail

runner=$1
work=$2
mkdir -p "$work"

# run NAME EXPECTED: the check must fail with EXPECTED in its verdict
run() {
    local name=$1 expected=$2
    shift 2
    env RESULT="$work/$name.txt" "$@" $runner scripts/solver_stages.tcl > "$work/$name.log" 2>&1
    local status=$?
    tail -1 "$work/$name.log"
    if [ $status -eq 0 ] || ! tail -1 "$work/$name.txt" 2>/dev/null | grep -q "FAIL: .*$expected"; then
        echo "test: the stage slacks do not fail the case $name with \"$expected\""
        exit 1
    fi
}

# a spoil that no longer matches leaves its copy as the layout has it
check_spoiled() {
    if cmp -s "$1" "$2"; then
        echo "test: FAIL: the spoil left $2 equal to $1"
        rm -f "$2"
        exit 1
    fi
}

run missing_spef "SPEF: cannot read" SPEF="$work/no_such.spef"

awk '/^\*D_NET/ { count++ } !(count >= 1000 && count < 1100)' "$SPEF" > "$work/short.spef" || exit 1
check_spoiled "$SPEF" "$work/short.spef"
run short_spef "driven nets have no parasitics" SPEF="$work/short.spef"
rm -f "$work/short.spef"

sed 's/u_solver\.u_recip\./u_solver.u_inverse./g' "$DEF" > "$work/renamed.def" || exit 1
check_spoiled "$DEF" "$work/renamed.def"
run renamed "no register matches the stage reciprocal seed, reciprocal error, reciprocal product, reciprocal rounding" \
    DEF="$work/renamed.def" ODB=
rm -f "$work/renamed.def"

cat > "$work/tight.sdc" <<SDC
source $(realpath constraints/func.sdc)
set_max_delay 2.0 -to [get_pins -hierarchical {u_solver.u_recip.out_mantissa*/D}]
SDC
run tight "spread" SDC="$work/tight.sdc"
rounding=$(awk '$1 == "reciprocal" && $2 == "rounding" { print $4 }' "$work/tight.txt")
if ! awk -v slack="$rounding" 'BEGIN { exit !(slack != "" && slack < -1.5) }'; then
    echo "test: the tight bound did not take the reciprocal's rounding stage below -1.5 ns ($rounding)"
    exit 1
fi

echo "test: the stage slacks fail a missing SPEF, a SPEF without 100 nets, a stage that matches nothing and a spread over the limit"
