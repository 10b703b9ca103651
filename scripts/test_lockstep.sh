#!/usr/bin/env bash
# usage: scripts/test_lockstep.sh [WORK]
# The lockstep comparison must fail on a copy of the RTL in which address bit 0 of the single-port macros is inverted,
# from a zero and from a random start, and with a missing RTL file. The RTL itself passes in make lockstep.
set -uo pipefail

work=${1:-build/lockstep_test}
rm -rf "$work"
mkdir -p "$work/rtl"
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')

# address bit 0 inverted at the single-port macros
if ! python3 scripts/spoil.py tests/spoils/lockstep_address_bit.toml --out "$work/rtl" "${rtl[@]}" > "$work/files.txt"; then
    echo "test: FAIL: the address spoil no longer applies to the RTL"
    exit 1
fi
mapfile -t spoiled < "$work/files.txt"

LOCKSTEP_RUNS=latency4 LOCKSTEP_STARTS="zero random1" scripts/lockstep.sh "$work/address" "${spoiled[@]}" \
    > "$work/address.log" 2>&1
status=$?
cat "$work/address.log"
if [ $status -eq 0 ] || [ "$(grep -c '^test_latency4\.\(zero\|random1\) *FAIL' "$work/address.log")" -ne 2 ] \
        || [ "$(grep -c 'u_midamble\.u_mid[0-3]\.u_macro\.A_ADDR differs\|u_rx\.u_macro\.A_ADDR differs' "$work/address.log")" -lt 2 ]; then
    echo "test: the lockstep comparison does not fail both runs on an inverted macro address bit"
    exit 1
fi

LOCKSTEP_RUNS=latency4 LOCKSTEP_STARTS=zero scripts/lockstep.sh "$work/missing" "${rtl[@]}" "$work/rtl/no_such.sv" \
    > "$work/missing.log" 2>&1
status=$?
tail -1 "$work/missing.log"
if [ $status -eq 0 ]; then
    echo "test: the lockstep comparison passes with a missing RTL file"
    exit 1
fi
echo "test: the lockstep comparison fails an inverted macro address bit from both starts and a missing file"
