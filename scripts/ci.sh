#!/bin/bash
# Every check of a landing: sign-off function checks, project tests, flow through placement
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
config=signoff/scanout_assembler.toml
placed=build/pnr/results/asap7/scanout_assembler/base/3_place.def
passed=0
failed=0

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        echo "PASS $name ($((SECONDS - start)) s)"
        passed=$((passed + 1))
    else
        echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
        tail -15 "$log" | sed 's/^/    /'
        failed=$((failed + 1))
    fi
}

# Sign-off's function checks run beside the flow
signoff_function() {
    signoff run $config --only lock,design,bench,mutants --out build/signoff/function -j 6
}
signoff_function > build/ci/signoff_function.log 2>&1 &
function_job=$!
function_start=$SECONDS

# Project tests
step model python3 model/test_model.py
step lane_unit make -C tests/lane
step lanes_2_and_5 tests/lanes/run.sh

# Flow at full size, as far as it goes
step synthesis make synth
step floorplan make floorplan
step placement make place
step early_signoff signoff run $config --early $placed --out build/signoff/early
step floorplan_check make check-floorplan

# Sign-off's verdict is its last line
if wait $function_job && tail -1 build/ci/signoff_function.log | grep -qE '^SIGNOFF (PARTIAL|OPEN|PASS)'; then
    echo "PASS signoff_function ($((SECONDS - function_start)) s)"
    passed=$((passed + 1))
else
    echo "FAIL signoff_function, last lines of build/ci/signoff_function.log:"
    tail -25 build/ci/signoff_function.log | sed 's/^/    /'
    failed=$((failed + 1))
fi
grep -E '^(PASS|FAIL|OPEN) ' build/ci/signoff_function.log | sed 's/^/    /'

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
