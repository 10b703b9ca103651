#!/usr/bin/env bash
# usage: scripts/test_power_compare.sh BEFORE AFTER AFTER_GROUPS WORK [RENAME_ARGUMENTS...]
# The comparison passes on the given tables and fails on copies spoiled one way at a time.
set -uo pipefail

before=$1
after=$2
groups=$3
work=$4
shift 4
renames=("$@")
rm -rf "$work" && mkdir -p "$work"
passed=0
failed=0

run() {
    python3 scripts/power_compare.py --before "$1" --after "$2" --after-groups "$3" --output "$work/out.rst" \
        "${renames[@]}" > "$work/log.txt" 2>&1
}

expect_fail() {
    local name=$1 text=$2
    shift 2
    if run "$@"; then
        echo "test_power_compare: $name: passed a spoiled input"
        failed=$((failed + 1))
    elif ! grep -q "$text" "$work/log.txt"; then
        echo "test_power_compare: $name: failed without '$text':"
        cat "$work/log.txt"
        failed=$((failed + 1))
    else
        passed=$((passed + 1))
    fi
}

# a spoil that no longer matches leaves its copy as given, and its case fails
check_spoiled() {
    if cmp -s "$1" "$2"; then
        echo "test_power_compare: $2 equals $1, the spoil no longer applies"
        failed=$((failed + 1))
        return 1
    fi
}

if run "$before" "$after" "$groups"; then
    passed=$((passed + 1))
else
    echo "test_power_compare: the tables as given failed:"
    cat "$work/log.txt"
    failed=$((failed + 1))
fi

sed '/^\.\. start units/,/^\.\. end units/d' "$after" > "$work/no_units.rst"
check_spoiled "$after" "$work/no_units.rst" \
    && expect_fail "no units section" "no section 'units'" "$before" "$work/no_units.rst" "$groups"

python3 - "$after" "$work/unreadable.rst" <<'PY'
import re
import sys
text = open(sys.argv[1]).read()
spoiled = re.sub(r"^(flip-flops .*?)(\S+)$", lambda match: match.group(1) + "?" * len(match.group(2)), text, count=1,
                 flags=re.M)
open(sys.argv[2], "w").write(spoiled)
PY
check_spoiled "$after" "$work/unreadable.rst" \
    && expect_fail "unreadable figure" "is not a number" "$before" "$work/unreadable.rst" "$groups"

grep -v 'working_value' "$groups" > "$work/lost_group.tsv"
check_spoiled "$groups" "$work/lost_group.tsv" \
    && expect_fail "group missing" "has no group" "$before" "$after" "$work/lost_group.tsv"

expect_fail "missing table" "missing" "$before" "$work/absent.rst" "$groups"

echo "test_power_compare: $passed passed, $failed failed"
[ $failed -eq 0 ]
