#!/usr/bin/env bash
# usage: tools/xcheck.sh WORK TESTBENCH RTL_FILE...
# Four-state run of the X check in poppy, with the kit's memory and cell models.
set -uo pipefail

work=$1
testbench=$2
shift 2

cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$work"

for file in "$testbench" "$@" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
        "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"; do
    if [ ! -f "$file" ]; then
        echo "xcheck: FAIL missing input $file"
        exit 1
    fi
done

# the cell models are libraries, so only the testbench is a top; -nospecify drops their timing checks
{
    printf '%s\n' "$@" "$testbench"
    echo "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
    echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    echo "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
    echo "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    echo "-v $cells/sg13g2_stdcell.v"
    echo "-v $cells/sg13g2_udp.v"
} > "$work/files.f"

start=$(date +%s)
timeout 900 poppy sim -f "$work/files.f" --top "$(basename "$testbench" .sv)" --seed 1 --timescale 1ns/1ps -nospecify \
    --threads 1 --build-threads 4 > "$work/sim.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

grep '^xcheck:' "$work/sim.log"
if [ $status -ne 0 ] || ! grep -q '^xcheck: PASS' "$work/sim.log"; then
    tail -20 "$work/sim.log" | grep -v '^xcheck:'
    echo "xcheck: FAIL (simulator status $status, $seconds s, log $work/sim.log)"
    exit 1
fi
echo "xcheck: PASS in $seconds s"
