#!/usr/bin/env bash
# usage: scripts/test_model_check.sh [WORK]
# The model check must pass on the project, and fail on the model with its Gram products conjugated, on a case file
# that differs from the generator's, and on a missing model file.
set -uo pipefail

work=${1:-build/model_check_test}
rm -rf "$work"
mkdir -p "$work"

scripts/model_check.sh "$work/clean" > "$work/clean.log" 2>&1
status=$?
tail -1 "$work/clean.log"
if [ $status -ne 0 ]; then
    echo "test_model_check: FAIL the check fails on the project"
    exit 1
fi

# expect_fail NAME TEXT MODEL_DIR CASES_DIR
expect_fail() {
    local name=$1 text=$2
    shift 2
    scripts/model_check.sh "$work/$name" "$@" > "$work/$name.log" 2>&1
    local status=$?
    grep -m2 -F -- "$text" "$work/$name.log"
    if [ $status -eq 0 ] || ! grep -q -F -- "$text" "$work/$name.log"; then
        echo "test_model_check: FAIL $name does not fail with '$text'"
        exit 1
    fi
}

# conjugated Gram products
mkdir -p "$work/conjugate"
cp model/*.py "$work/conjugate/"
if ! python3 scripts/spoil.py tests/spoils/model_gram_conjugate.toml --out "$work/conjugate" \
        model/charente_model.py > /dev/null; then
    echo "test_model_check: FAIL the spoil model_gram_conjugate no longer applies to the model"
    exit 1
fi
expect_fail conjugate "FAIL the model's self-test" "$work/conjugate" tests/cases

# one expected estimate changed in a copy of the cases
cp -r tests/cases "$work/stale_cases"
sed -i '2s/^\(.......\)0$/\11/;2t;2s/^\(.......\)./\10/' "$work/stale_cases/latency4_exp0.hex"
if cmp -s tests/cases/latency4_exp0.hex "$work/stale_cases/latency4_exp0.hex"; then
    echo "test_model_check: FAIL the stale case equals the committed one"
    exit 1
fi
expect_fail stale "differs from the generator's output" model "$work/stale_cases"

# model folder without its schedule
mkdir -p "$work/missing"
cp model/charente_model.py model/gen_cases.py "$work/missing/"
expect_fail missing "FAIL missing input" "$work/missing" tests/cases

echo "test_model_check: PASS, the check passes the project and fails conjugated Gram products, a stale case file and a missing model file"
