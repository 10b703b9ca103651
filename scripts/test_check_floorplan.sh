#!/usr/bin/env bash
# usage: scripts/test_check_floorplan.sh PLACED.def CHECK_ARGUMENTS...
# The check must pass on the placed layout and fail on copies with one rx_ pin moved and with a missing input.
set -uo pipefail

placed=$1
shift
work=build/flow/check_test
mkdir -p "$work"

python3 scripts/check_floorplan.py --def "$placed" "$@" > "$work/clean.log" 2>&1
status=$?
tail -1 "$work/clean.log"
if [ $status -ne 0 ]; then
    echo "test: the check fails on the placed layout"
    exit 1
fi

# rx_valid moved from the west edge to the middle of the north edge
python3 - "$placed" "$work/moved_pin.def" <<'PY'
import re
import sys
source, target = sys.argv[1:]
text = open(source).read()
die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
width, height = int(die.group(3)), int(die.group(4))
pattern = re.compile(r"(- rx_valid \+ NET .*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) )(\w+)", re.S)
text, count = pattern.subn(lambda m: f"{m.group(1)}{width // 2} {height}{m.group(4)}S", text, count=1)
if count != 1:
    sys.exit("test: rx_valid not found in the placed DEF")
open(target, "w").write(text)
PY
python3 scripts/check_floorplan.py --def "$work/moved_pin.def" "$@" > "$work/moved_pin.log" 2>&1
status=$?
grep MISS "$work/moved_pin.log"
if [ $status -eq 0 ] || ! grep -q 'MISS  rx_: 67 pins on the west edge' "$work/moved_pin.log"; then
    echo "test: the check passes a layout with rx_valid on the north edge"
    exit 1
fi

python3 scripts/check_floorplan.py --def "$work/no_such.def" "$@" > "$work/missing.log" 2>&1
status=$?
cat "$work/missing.log"
if [ $status -eq 0 ]; then
    echo "test: the check passes without its DEF"
    exit 1
fi
echo "test: check_floorplan passes the placed layout and fails a moved pin and a missing input"
