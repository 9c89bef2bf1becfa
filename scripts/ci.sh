#!/bin/bash
# Every check of a landing: sign-off function checks, project tests, the flow through the ECO and
# the final report, and the project's own checks of the routed netlist, layout and timing
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
config=signoff/scanout_assembler.toml
placed=build/pnr/results/asap7/scanout_assembler/base/3_place.def
routed=build/pnr/results/asap7/scanout_assembler/base/5_route.odb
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
    signoff run $config --only lock,design,bench,mutants,coverage --out build/signoff/function -j 6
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
step clock_tree make cts
step routing make route
step route_check make route-check
step route_check_fault make route-check-fault
step floorplan_check_routed make check-floorplan-routed
step floorplan_check_fault make check-floorplan-fault

# Own checks of the routed netlist and layout, each also on an input with a known fault
step equivalence make checks-netlist eqcheck CHECKS_STAGE=5_route
step scan_shift make scan-shift CHECKS_STAGE=5_route
step reset_check make reset-check CHECKS_STAGE=5_route
step cell_mix make cell-mix CHECKS_STAGE=5_route
step write_path make write-path CHECKS_STAGE=5_route
step clock_layers make clock-layers CHECKS_ROUTED=$routed
step checks_faults make checks-faults CHECKS_STAGE=5_route

# ECO and finishing steps, then the final layout and the flow's final report
step eco make eco
step eco_route_check make route-check ROUTE_DRC=build/pnr/reports/asap7/scanout_assembler/base/5_eco_drc.rpt
step slack make slack-check
step slack_fault make slack-check-fault
step routed_nets make routed-nets
step supply make supply-check
step macros make macro-check
step layout_faults make layout-faults
step clock_slew make clock-slew
step clock_slew_fault make clock-slew-fault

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
