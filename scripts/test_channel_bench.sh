#!/usr/bin/env bash
# usage: scripts/test_channel_bench.sh WORK
# The gating testbench's channel runs must pass on the RTL, and fail on the Gram matrix conjugated in the builder, on
# a drawn channel moved while every estimate still matches the model, and on a missing channel file.
set -uo pipefail

if [ $# -ne 1 ]; then
    echo "usage: scripts/test_channel_bench.sh WORK"
    exit 1
fi
mkdir -p "$1"
work=$(realpath "$1")
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
if [ ${#rtl[@]} -eq 0 ] || [ -z "$period" ]; then
    echo "test: FAIL no RTL files or clock period in design.json"
    exit 1
fi

build() {
    local folder=$1
    shift
    local sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
    local sources=("$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
                   "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
                   tb/sg13g2_slgcp_1.v "$@" tb/charente_ce_gating_tb.sv)
    local file
    for file in "${sources[@]}"; do
        if [ ! -f "$file" ]; then
            echo "test: FAIL missing input $file"
            return 1
        fi
    done
    rm -rf "$folder"
    mkdir -p "$folder"
    verilator --binary --timing --timescale 1ns/1ps -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY \
        -DFUNCTIONAL --x-initial unique --x-assign unique --top-module charente_ce_gating_tb --Mdir "$folder/obj" \
        -o gating "${sources[@]}" > "$folder/build.log" 2>&1
    local status=$?
    if [ $status -ne 0 ] || [ ! -x "$folder/obj/gating" ]; then
        grep -m 20 '%Error' "$folder/build.log"
        echo "test: FAIL build in $folder (status $status)"
        return 1
    fi
}

# The bench reads tests/cases under the folder that it runs in.
run() {
    local binary=$1
    local folder=$2
    local name=$3
    local log=$4
    (cd "$folder" && timeout 300 "$binary" "+test=$name" "+period_ns=$period") > "$log" 2>&1
}

# a copy of the case files for the changed runs
copy_cases() {
    local folder=$1
    rm -rf "$folder"
    mkdir -p "$folder/tests"
    cp -r tests/cases "$folder/tests/cases"
}

# a failing run must end BENCH FAIL with a non-zero status and show the expected line
expect_fail() {
    local what=$1
    local status=$2
    local log=$3
    local expected=$4
    grep -m3 "$expected" "$log"
    grep -E '^[0-9]+ (errors|estimates beyond)|^BENCH' "$log"
    if [ "$status" -eq 0 ] || ! grep -q '^BENCH FAIL$' "$log" || ! grep -q "$expected" "$log"; then
        echo "test: the channel runs do not fail $what with a line matching '$expected'"
        return 1
    fi
}

# correct RTL
build "$work/clean" "${rtl[@]}" || exit 1
for name in channels2 channels8; do
    run "$work/clean/obj/gating" . "$name" "$work/clean/$name.log"
    status=$?
    grep '^channels: ' "$work/clean/$name.log"
    if [ $status -ne 0 ] || ! grep -q '^BENCH PASS$' "$work/clean/$name.log" \
        || grep -q 'BENCH FAIL\|%Error\|%Fatal' "$work/clean/$name.log" \
        || ! grep -q '^channels: [0-9]* estimates, .* 0 beyond' "$work/clean/$name.log"; then
        echo "test: the channel run $name fails on the RTL (status $status, log $work/clean/$name.log)"
        exit 1
    fi
done

# Gram matrix conjugated in the builder
if ! python3 scripts/spoil.py tests/spoils/channels_gram_conjugate.toml --out "$work/conjugate_rtl" "${rtl[@]}" \
    > "$work/conjugate.files"; then
    echo "test: FAIL: the spoil channels_gram_conjugate no longer applies to the RTL"
    exit 1
fi
mapfile -t spoiled < "$work/conjugate.files"
build "$work/conjugate" "${spoiled[@]}" || exit 1
run "$work/conjugate/obj/gating" . channels2 "$work/conjugate/channels2.log"
expect_fail "the conjugated Gram matrix" $? "$work/conjugate/channels2.log" \
    '^channels: 512 estimates, worst error [0-9]*\.[1-9][0-9]* against the drawn channels, [1-9][0-9]* beyond' || exit 1

# Cell 1's channel on antenna 0 moved by 1/16 in I. Every estimate still matches the model, so only the check against
# the drawn channels can fail the run.
copy_cases "$work/moved"
python3 - "$work/moved/tests/cases/channels2_channels.hex" <<'PY' || exit 1
import sys
path = sys.argv[1]
lines = open(path).read().splitlines(keepends=True)
word = int(lines[3], 16)
moved = (word & 0xFFFF0000) | ((word + 256) & 0xFFFF)
if moved == word:
    sys.exit("test: FAIL the channel word was not changed")
lines[3] = f"{moved:08x}\n"
open(path, "w").writelines(lines)
PY
run "$work/clean/obj/gating" "$work/moved" channels2 "$work/moved/channels2.log"
status=$?
expect_fail "a moved channel" $status "$work/moved/channels2.log" '^channel: bin 0 cell 1 antenna 0: ' || exit 1
if ! grep -q '^0 errors$' "$work/moved/channels2.log"; then
    echo "test: the estimates of the moved channel run differ from the model, so the run does not show the channel check alone"
    exit 1
fi

# no channel file
copy_cases "$work/missing"
rm "$work/missing/tests/cases/channels2_channels.hex"
run "$work/clean/obj/gating" "$work/missing" channels2 "$work/missing/channels2.log"
expect_fail "a missing channel file" $? "$work/missing/channels2.log" 'no case file tests/cases/channels2_channels.hex' \
    || exit 1

echo "test: the channel runs pass the RTL and fail a conjugated Gram matrix, a moved channel and a missing channel file"
