#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

# MODEL SELF-TEST
if ! python3 "$root/model/ldc_model.py" --selftest > "$scratch/selftest.log" 2>&1; then
    cat "$scratch/selftest.log"
    echo "FAIL model self-test"
    exit 1
fi

# REGENERATE AND COMPARE
python3 "$root/model/gen_cases.py" --quiet --out "$scratch/cases"
if [ ! -d "$root/tests/cases" ]; then
    echo "FAIL tests/cases is missing"
    exit 1
fi
if ! diff -rq "$root/tests/cases" "$scratch/cases"; then
    echo "FAIL tests/cases differ from the output of python3 model/gen_cases.py"
    exit 1
fi
echo "PASS tests/cases match python3 model/gen_cases.py"
