#!/usr/bin/env bash
# usage: scripts/lockstep.sh [WORK [RTL_FILE...]]
# The locked testbench on the design with release 1.2 bound beside it, every run of design.json from a zero start,
# an all-ones start and two random starts. RTL_FILE defaults to design.json's list. LOCKSTEP_RUNS and LOCKSTEP_STARTS narrow
# the runs (test names) and starts (zero, ones, random1, random2); LOCKSTEP_JOBS runs at a time (3).
set -uo pipefail

work=${1:-build/lockstep}
shift $(( $# > 0 ? 1 : 0 ))
rtl=("$@")
if [ ${#rtl[@]} -eq 0 ]; then
    mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
fi
jobs=${LOCKSTEP_JOBS:-3}
starts=${LOCKSTEP_STARTS:-"zero ones random1 random2"}
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

reference=(tests/fixtures/release_1_2/*.sv)
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=("$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
        tb/sg13g2_slgcp_1.v)
sources=("${models[@]}" "${rtl[@]}" "${reference[@]}" tb/lockstep_check.sv tb/charente_ce_tb.sv)
for file in "${sources[@]}"; do
    if [ ! -f "$file" ]; then
        echo "lockstep: FAIL missing input $file"
        exit 1
    fi
done

rm -rf "$work"
mkdir -p "$work/runs"

# build
start=$(date +%s)
verilator --binary --timing --timescale 1ns/1ps -j "$jobs" -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique \
    --top-module charente_ce_tb --Mdir "$work/obj" -o lockstep "${sources[@]}" > "$work/build.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -x "$work/obj/lockstep" ]; then
    grep -m 20 '%Error' "$work/build.log"
    echo "lockstep: FAIL build (status $status, log $work/build.log)"
    exit 1
fi
echo "lockstep: built in $(( $(date +%s) - start )) s"

# one line per run and start: name, start, plusargs
mapfile -t runs < <(python3 - "$starts" <<'PY'
import json
import os
import sys
wanted = os.environ.get("LOCKSTEP_RUNS", "").split()
for plusargs in json.load(open("design.json"))["bench"]["plusargs"]:
    name = ",".join(argument.lstrip("+") for argument in plusargs.split())
    if wanted and name.split("=", 1)[-1] not in wanted and name not in wanted:
        continue
    for start in sys.argv[1].split():
        print(f"{name.replace('=', '_').replace(',', '_')}.{start}\t{start}\t{plusargs}")
PY
)
if [ ${#runs[@]} -eq 0 ]; then
    echo "lockstep: FAIL no run selected"
    exit 1
fi

run_one() {
    local label start plusargs options=""
    IFS=$'\t' read -r label start plusargs <<< "$1"
    case $start in
        zero) options="+verilator+rand+reset+0" ;;
        ones) options="+verilator+rand+reset+1" ;;
        random*) options="+verilator+rand+reset+2 +verilator+seed+${start#random} +random_start" ;;
    esac
    local began=$(date +%s)
    # shellcheck disable=SC2086
    timeout 900 "$work/obj/lockstep" $plusargs +period_ns=$period $options > "$work/runs/$label.log" 2>&1
    echo "$? $(( $(date +%s) - began ))" > "$work/runs/$label.status"
}
export -f run_one
export work period

printf '%s\n' "${runs[@]}" | xargs -P "$jobs" -d '\n' -n 1 bash -c 'run_one "$1"' run

# results: the run must end on the bench's pass line and the lockstep's, with no error and exit 0
failed=0
printf '%-40s %-6s %10s %10s %6s\n' run result clk pclk seconds
for line in "${runs[@]}"; do
    IFS=$'\t' read -r label start plusargs <<< "$line"
    log=$work/runs/$label.log
    read -r status seconds < "$work/runs/$label.status" 2>/dev/null || { status=missing; seconds=0; }
    compared=$(grep -m1 '^lockstep: .* compared' "$log" 2>/dev/null)
    clk=$(sed -n 's/^lockstep: \([0-9]*\) clk cycles.*/\1/p' <<< "$compared")
    pclk=$(sed -n 's/^lockstep: [0-9]* clk cycles and \([0-9]*\) pclk.*/\1/p' <<< "$compared")
    result=PASS
    if [ "$status" != 0 ] || ! grep -q '^LOCKSTEP PASS$' "$log" || ! grep -q '^BENCH PASS$' "$log" \
            || grep -q 'BENCH FAIL\|LOCKSTEP FAIL\|%Error\|%Fatal' "$log"; then
        result=FAIL
        failed=$(( failed + 1 ))
    fi
    printf '%-40s %-6s %10s %10s %6s\n' "$label" "$result" "${clk:--}" "${pclk:--}" "$seconds"
    if [ $result = FAIL ]; then
        grep -m 3 '^lockstep:\|%Error\|BENCH FAIL\|watchdog' "$log" | sed 's/^/    /'
        [ "$status" = 124 ] && echo "    time-out after 900 s"
    fi
done

if [ $failed -ne 0 ]; then
    echo "lockstep: FAIL, $failed of ${#runs[@]} runs (logs in $work/runs)"
    exit 1
fi
echo "lockstep: PASS, ${#runs[@]} runs"
