#!/usr/bin/env bash
# usage: scripts/test_own_verdict.sh [WORK]
# The own checks' verdict must pass with no failure, be open with a listed miss, and fail on an unlisted failure,
# a listed check that passed, a listed name that is no check, an unreadable row and a missing list.
set -uo pipefail

work=${1:-build/own_verdict_test}
rm -rf "$work"
mkdir -p "$work"
checks="alpha beta gamma"
printf '*    any item\ncharente_ce:size    a miss of the sign-off\n' > "$work/none"
printf '*    any item\ncharente_ce:size    a miss of the sign-off\nbeta    beta misses its bound\n' > "$work/beta"
printf 'delta    no such check\n' > "$work/delta"
printf 'beta\n' > "$work/unreadable"
failed=0

# expect STATUS TEXT PENDING FAILED
expect() {
    local status=$1 text=$2 pending=$3 failures=$4
    local output
    output=$(python3 scripts/own_verdict.py --pending "$pending" --checks "$checks" --failed "$failures" 2>&1)
    local got=$?
    echo "$output" | tail -1
    if [ "$got" -ne "$status" ] || ! grep -q -F -- "$text" <<< "$output"; then
        echo "test_own_verdict: FAIL pending $pending, failed '$failures': status $got, expected $status with '$text'"
        failed=$((failed + 1))
    fi
}

expect 0 "PASS 3 passed" "$work/none" ""
expect 0 "OPEN 2 passed, 1 open: beta" "$work/beta" "beta"
expect 1 "failed: gamma" "$work/beta" "beta gamma"
expect 1 "failed: beta" "$work/none" "beta"
expect 1 "beta is listed open but passed" "$work/beta" ""
expect 1 "delta is listed open but is no own check" "$work/delta" ""
expect 1 "unreadable row" "$work/unreadable" "beta"
expect 1 "FAIL" "$work/no_such_file" ""
expect 1 "did not run" "$work/none" "epsilon"

if [ $failed -ne 0 ]; then
    echo "test_own_verdict: FAIL $failed cases"
    exit 1
fi
echo "test_own_verdict: PASS, no failure passes, a listed miss is open, and an unlisted failure, a stale or foreign row, an unreadable row and a missing list fail"
