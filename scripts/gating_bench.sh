#!/usr/bin/env bash
# usage: scripts/gating_bench.sh [WORK [RTL_FILE...]]
# Every run of the gating testbench, as the sign-off configuration lists them under its extra bench, on the RTL
# of design.json or on RTL_FILE.
set -uo pipefail

work=${1:-build/gating_bench}
shift $(( $# > 0 ? 1 : 0 ))
rtl=("$@")
if [ ${#rtl[@]} -eq 0 ]; then
    mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
fi
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# the bench's files and runs from the sign-off configuration
mapfile -t bench < <(python3 - <<'PY'
import tomllib
config = tomllib.load(open("signoff/charente_ce.toml", "rb"))
for extra in config.get("extra_bench", []):
    if extra["top"] == "charente_ce_gating_tb":
        print(" ".join(extra["files"]))
        for plusargs in extra["plusargs"]:
            print(plusargs)
PY
)
if [ ${#bench[@]} -lt 2 ]; then
    echo "gating bench: FAIL no extra bench charente_ce_gating_tb with runs in signoff/charente_ce.toml"
    exit 1
fi
read -r -a testbench <<< "${bench[0]}"
runs=("${bench[@]:1}")

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sources=("$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
         "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
         tb/sg13g2_slgcp_1.v "${rtl[@]}" "${testbench[@]}")
for file in "${sources[@]}"; do
    if [ ! -f "$file" ]; then
        echo "gating bench: FAIL missing input $file"
        exit 1
    fi
done

rm -rf "$work"
mkdir -p "$work"
verilator --binary --timing --timescale 1ns/1ps -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY \
    -DFUNCTIONAL --x-initial unique --x-assign unique --top-module charente_ce_gating_tb --Mdir "$work/obj" \
    -o gating "${sources[@]}" > "$work/build.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -x "$work/obj/gating" ]; then
    grep -m 20 '%Error' "$work/build.log"
    echo "gating bench: FAIL build (status $status, log $work/build.log)"
    exit 1
fi

# each run must print the pass line, with no error, and exit 0
failed=0
total=0
for plusargs in "${runs[@]}"; do
    name=$(tr ' ' ',' <<< "${plusargs//+/}")
    log=$work/${name//=/_}.log
    began=$(date +%s)
    # shellcheck disable=SC2086
    timeout 300 "$work/obj/gating" $plusargs +period_ns=$period > "$log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - began ))
    total=$(( total + 1 ))
    if [ $status -eq 0 ] && grep -q '^BENCH PASS$' "$log" && ! grep -q 'BENCH FAIL\|%Error\|%Fatal' "$log"; then
        echo "$name PASS in $seconds s: $(grep -m1 'estimates in' "$log")"
    else
        echo "$name FAIL in $seconds s (status $status, log $log)"
        grep -m 3 'cycle\|%Error\|watchdog' "$log" | sed 's/^/    /'
        failed=$(( failed + 1 ))
    fi
done

if [ $failed -ne 0 ]; then
    echo "gating bench: FAIL, $failed of $total runs"
    exit 1
fi
echo "gating bench: PASS, $total runs"
