#!/usr/bin/env bash
# usage: scripts/test_lockstep.sh [WORK]
# The lockstep comparison must fail on a copy of the RTL in which address bit 0 of the single-port macros is inverted,
# from a zero and from a random start, and with a missing RTL file. The RTL itself passes in make lockstep.
set -uo pipefail

work=${1:-build/lockstep_test}
rm -rf "$work"
mkdir -p "$work/rtl"
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')

# bit 0 of A_ADDR inverted between the single-port wrapper and its macro
patched=()
for file in "${rtl[@]}"; do
    if [ "$(basename "$file")" = sram_sp_256x32.sv ]; then
        python3 - "$file" "$work/rtl/sram_sp_256x32.sv" <<'PY'
import re
import sys
source, target = sys.argv[1:]
text = open(source).read()
text, count = re.subn(r"\.A_ADDR(\s*)\(addr\)", r".A_ADDR\1({addr[7:1], ~addr[0]})", text)
if count != 1:
    sys.exit("test: the A_ADDR connection was not found in sram_sp_256x32.sv")
open(target, "w").write(text)
PY
        [ $? -eq 0 ] || exit 1
        patched+=("$work/rtl/sram_sp_256x32.sv")
    else
        patched+=("$file")
    fi
done
if [ ! -f "$work/rtl/sram_sp_256x32.sv" ]; then
    echo "test: sram_sp_256x32.sv is not among the RTL files"
    exit 1
fi

LOCKSTEP_RUNS=latency4 LOCKSTEP_STARTS="zero random1" scripts/lockstep.sh "$work/address" "${patched[@]}" \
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
