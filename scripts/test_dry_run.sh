#!/usr/bin/env bash
# usage: scripts/test_dry_run.sh [WORK]
# The dry run must pass on the project's fault patches and spoils, and fail on a copy of the configuration whose
# first patch has a context line changed, on a copy of the spoils whose first pattern matches nothing, and where
# there is no patch or no spoil at all.
set -uo pipefail

work=${1:-build/dry_run_test}
rm -rf "$work"
mkdir -p "$work/faults" "$work/spoils" "$work/no_spoils"
config=signoff/charente_ce.toml
failed=0

# run NAME ARGUMENTS...: the dry run's exit status, with its output in WORK/NAME.log
run() {
    local name=$1
    shift
    python3 scripts/dry_run.py "$@" > "$work/$name.log" 2>&1
}

# expect_fail NAME TEXT ARGUMENTS...: the dry run must fail and print TEXT
expect_fail() {
    local name=$1 text=$2
    shift 2
    run "$name" "$@"
    local status=$?
    grep -F -- "$text" "$work/$name.log"
    if [ $status -eq 0 ] || ! grep -q -F -- "$text" "$work/$name.log"; then
        echo "test_dry_run: $name: the dry run does not fail with '$text'"
        failed=$((failed + 1))
    fi
}

# a spoil of this test that no longer applies leaves its copy equal to the original
check_spoiled() {
    if cmp -s "$1" "$2"; then
        echo "test_dry_run: FAIL: $2 equals $1"
        exit 1
    fi
}

if run clean && grep -q '^dry run: PASS' "$work/clean.log"; then
    tail -1 "$work/clean.log"
else
    grep '^FAIL\|^dry run' "$work/clean.log"
    echo "test_dry_run: clean: the dry run fails on the project's patches and spoils"
    failed=$((failed + 1))
fi

# first patch of the configuration with the context line next to its first change altered, which no fuzz can pass
patch=$(python3 -c 'import sys, tomllib
print(next(fault["patch"] for fault in tomllib.load(open(sys.argv[1], "rb")).get("fault", []) if "patch" in fault))' \
    "$config") || { echo "test_dry_run: FAIL: no fault patch in $config"; exit 1; }
broken=$work/faults/$(basename "$patch")
python3 - "$patch" "$broken" <<'PY'
import sys
lines = open(sys.argv[1]).read().split("\n")
hunk = next(index for index, line in enumerate(lines) if line.startswith("@@ "))
change = next(index for index in range(hunk + 1, len(lines)) if lines[index][:1] in "+-")
context = next(index for index in range(change - 1, hunk, -1) if lines[index].strip())
lines[context] += " changed"
open(sys.argv[2], "w").write("\n".join(lines))
PY
check_spoiled "$patch" "$broken"
sed "s|^patch = \"$patch\"$|patch = \"$broken\"|" "$config" > "$work/$(basename "$config")"
check_spoiled "$config" "$work/$(basename "$config")"
expect_fail context "FAIL patch $broken:" --config "$work/$(basename "$config")"

# first spoil with a pattern that matches nothing
cp tests/spoils/*.toml "$work/spoils/" || exit 1
spoil=$(ls "$work"/spoils/*.toml | head -1)
python3 - "$spoil" <<'PY'
import re
import sys
text = open(sys.argv[1]).read()
text = re.sub(r"^(pattern = (?:'''|'|\"))", r"\1no such text ", text, count=1, flags=re.M)
open(sys.argv[1], "w").write(text)
PY
check_spoiled "tests/spoils/$(basename "$spoil")" "$spoil"
expect_fail pattern "FAIL spoil $spoil:" --spoils "$work/spoils"

# nothing to apply
printf 'design = "design.json"\n' > "$work/no_faults.toml"
expect_fail no_patch "dry run: FAIL: no fault patch" --config "$work/no_faults.toml"
expect_fail no_spoil "dry run: FAIL: no spoil" --spoils "$work/no_spoils"

if [ $failed -ne 0 ]; then
    echo "test_dry_run: FAIL: $failed of 5 cases went wrong"
    exit 1
fi
echo "test_dry_run: PASS: the dry run passes the project's set and fails a stale patch, a stale spoil, no patch and no spoil"
