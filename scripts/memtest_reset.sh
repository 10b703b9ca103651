#!/usr/bin/env bash
# usage: scripts/memtest_reset.sh WORK [RTL_FILE...]
# The core reset swept across a memory test access on the RTL of design.json or on RTL_FILE, with the memory
# wrappers' assertions on.
set -uo pipefail

if [ $# -lt 1 ]; then
    echo "usage: scripts/memtest_reset.sh WORK [RTL_FILE...]"
    exit 2
fi
work=$1
shift
rtl=("$@")
if [ ${#rtl[@]} -eq 0 ]; then
    mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
fi
if [ ${#rtl[@]} -eq 0 ]; then
    echo "memtest reset: FAIL no RTL files"
    exit 1
fi
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sources=("$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
         "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
         tb/sg13g2_slgcp_1.v "${rtl[@]}" tb/charente_ce_memtest_reset_tb.sv)
for file in "${sources[@]}"; do
    if [ ! -f "$file" ]; then
        echo "memtest reset: FAIL missing input $file"
        exit 1
    fi
done

rm -rf "$work/obj" "$work/build.log" "$work/run.log"
mkdir -p "$work"
began=$(date +%s)
verilator --binary --timing --assert --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique --top-module charente_ce_memtest_reset_tb \
    --Mdir "$work/obj" -o memtest_reset "${sources[@]}" > "$work/build.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -x "$work/obj/memtest_reset" ]; then
    grep -m 20 '%Error' "$work/build.log"
    echo "memtest reset: FAIL build (status $status, log $work/build.log)"
    exit 1
fi
echo "memtest reset: built in $(( $(date +%s) - began )) s"

# A failed assertion stops the simulation at the first by default. The raised error limit lets the sweep run on, so
# that every reset that fires one is counted.
log=$work/run.log
began=$(date +%s)
timeout 900 "$work/obj/memtest_reset" +period_ns="$period" +verilator+error+limit+10000 > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - began ))

grep -v '%Error' "$log" | grep '^u_\|^\[' | head -40
summary=$(grep -m1 '^memtest reset: [0-9]* ports' "$log")
assertions=$(grep -c 'bist_enable_quiet' "$log")
grep -m 10 'bist_enable_quiet' "$log"
if [ -z "$summary" ]; then
    echo "memtest reset: FAIL no summary line in $seconds s (status $status, log $log)"
    exit 1
fi
echo "${summary%, * us}, $assertions assertion failures, $seconds s"
if [ $status -ne 0 ] || [ "$assertions" -ne 0 ] || ! grep -q '^BENCH PASS$' "$log" \
        || grep -q 'BENCH FAIL\|%Error\|%Fatal' "$log"; then
    echo "memtest reset: FAIL (status $status, log $log)"
    exit 1
fi
echo "memtest reset: PASS"
