#!/bin/bash
# usage: scripts/test_abstract_check.sh LEF WORK
# Each case spoils a copy of an abstract that passes, and the check must fail on it with the expected fault.
set -u
lef=$1
work=$2
here=$(dirname "$0")

failed=0
passed=0
mkdir -p "$work"

if [ ! -f "$lef" ]; then
    echo "test_abstract_check: FAIL: no abstract $lef"
    exit 1
fi

run() {
    python3 "$here/abstract_check.py" --lef "$1" > "$2" 2>&1
}

# a spoil that no longer matches leaves the abstract as written, and its case fails
expect() {
    local name=$1 fault=$2
    if cmp -s "$lef" "$work/$name.lef"; then
        echo "test_abstract_check: $name: the spoil left the abstract as written"
        failed=$((failed + 1))
    elif run "$work/$name.lef" "$work/$name.log"; then
        echo "test_abstract_check: $name: the check passed a spoiled abstract"
        failed=$((failed + 1))
    elif ! grep -q -- "$fault" "$work/$name.log"; then
        echo "test_abstract_check: $name: the check failed without '$fault'"
        tail -3 "$work/$name.log"
        failed=$((failed + 1))
    else
        passed=$((passed + 1))
    fi
}

# the abstract as written passes, and so does one with other antenna figures
if run "$lef" "$work/clean.log"; then
    passed=$((passed + 1))
else
    echo "test_abstract_check: clean: the check fails on $lef"
    tail -5 "$work/clean.log"
    failed=$((failed + 1))
fi
sed -E 's/^(\s*ANTENNA\S+ )[0-9.]+/\1 1.000000/' "$lef" > "$work/antenna.lef"
if cmp -s "$lef" "$work/antenna.lef"; then
    echo "test_abstract_check: antenna: no antenna figure was changed"
    failed=$((failed + 1))
elif run "$work/antenna.lef" "$work/antenna.log"; then
    passed=$((passed + 1))
else
    echo "test_abstract_check: antenna: the check fails on changed antenna figures"
    tail -3 "$work/antenna.log"
    failed=$((failed + 1))
fi

# outline one site wider
awk '/^  SIZE / && !done { $2 = sprintf("%.2f", $2 + 0.48); print "  " $0; done = 1; next } { print }' "$lef" > "$work/size.lef"
expect size "size 2207.52 by 1477.98 um"

# one pin one track higher on its edge
awk '/^  PIN est_ant$/ { inside = 1 } inside && /^ *RECT / { $3 += 0.42; $5 += 0.42; print "        " $0; inside = 0; next } { print }' \
    "$lef" > "$work/moved.lef"
expect moved "PIN est_ant has a shape on Metal3"

# one pin on another layer
awk '/^  PIN rx_valid$/ { inside = 1 } inside && /^ *LAYER Metal3 ;/ { sub(/Metal3/, "Metal4"); inside = 0 } { print }' \
    "$lef" > "$work/layer.lef"
expect layer "PIN rx_valid on Metal4, released on Metal3"

# two pins in each other's place in the file
python3 - "$lef" "$work/order.lef" <<'EOF'
import re
import sys
text = open(sys.argv[1]).read()
first = re.search(r"^  PIN est_bin\[0\]\n.*?^  END est_bin\[0\]\n", text, re.S | re.M)
second = re.search(r"^  PIN est_bin\[1\]\n.*?^  END est_bin\[1\]\n", text, re.S | re.M)
text = text[:first.start()] + second.group(0) + text[first.end():second.start()] + first.group(0) + text[second.end():]
open(sys.argv[2], "w").write(text)
EOF
expect order "pin order differs"

# one pin left out
awk '/^  PIN prof_noise$/ { skip = 1 } !skip { print } /^  END prof_noise$/ { skip = 0 }' "$lef" > "$work/missing.lef"
expect missing "no PIN prof_noise"

# an output turned into an input
awk '/^  PIN est_valid$/ { inside = 1 } inside && /DIRECTION OUTPUT/ { sub(/OUTPUT/, "INPUT"); inside = 0 } { print }' \
    "$lef" > "$work/direction.lef"
expect direction "PIN est_valid direction INPUT, released OUTPUT"

# a file that is no abstract of the block
printf 'VERSION 5.8 ;\nEND LIBRARY\n' > "$work/empty.lef"
expect empty "macro None, not charente_ce"

echo "test_abstract_check: $passed passed, $failed failed"
[ $failed -eq 0 ]
