#!/usr/bin/env bash
# usage: scripts/model_check.sh WORK [MODEL_DIR [CASES_DIR]]
# The reference model's self-test, then every case file written again and compared with the committed ones.
set -uo pipefail

work=$1
model=${2:-model}
cases=${3:-tests/cases}
for file in "$model/charente_model.py" "$model/gen_cases.py" "$model/schedule.py"; do
    if [ ! -f "$file" ]; then
        echo "model check: FAIL missing input $file"
        exit 1
    fi
done
rm -rf "$work"
mkdir -p "$work"

python3 "$model/charente_model.py" > "$work/self_test.log" 2>&1
status=$?
cat "$work/self_test.log"
if [ $status -ne 0 ] || ! grep -q '^self-test passed$' "$work/self_test.log"; then
    echo "model check: FAIL the model's self-test"
    exit 1
fi

python3 "$model/gen_cases.py" --out "$work/cases" > "$work/gen_cases.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
    tail -5 "$work/gen_cases.log"
    echo "model check: FAIL the case generator"
    exit 1
fi
if ! diff -r -q "$work/cases" "$cases"; then
    echo "model check: FAIL $cases differs from the generator's output"
    exit 1
fi
echo "model check: PASS, self-test and $(ls "$work/cases" | wc -l) case files equal to the generator's"
