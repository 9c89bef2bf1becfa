#!/bin/bash
# Elaborate the block at LANES = 2 and 5 and run bench runs on each, the fill bound among them
set -uo pipefail
root="$(cd "$(dirname "$0")/../.." && pwd)"
build="${BUILD:-$root/build/lanes_test}"
cells="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
bench=$(python3 -c "import json; print(' '.join(json.load(open('$root/design.json'))['bench']['files']))")
runs=("+test=stress +seed=3" "+test=repeat" "+test=fill_bound")
passed=0
failed=0

for lanes in 2 5; do
    work="$build/lanes$lanes"
    rm -rf "$work"
    mkdir -p "$work/rtl"
    cp "$root"/rtl/*.sv "$work/rtl/"

    # The bench may not override parameters, so the top's default is changed in a copy
    sed -i -E "s/(parameter int LANES = )[0-9]+/\1$lanes/" "$work/rtl/scanout_assembler.sv"
    if ! grep -q "parameter int LANES = $lanes" "$work/rtl/scanout_assembler.sv"; then
        echo "FAIL lanes=$lanes: the top's LANES parameter was not found"
        failed=$((failed + 1))
        continue
    fi

    if ! (cd "$root" && verilator --binary --timing -O1 -Wno-fatal -Wno-lint -Wno-style \
            --timescale 1ns/10fs --top-module scanout_assembler_tb --Mdir "$work/obj" -o bench \
            -j 4 -v "$cells" "$work"/rtl/*.sv "$root"/macros/*.sv $bench) > "$work/build.log" 2>&1; then
        echo "FAIL lanes=$lanes: build, see $work/build.log"
        failed=$((failed + 1))
        continue
    fi

    for run in "${runs[@]}"; do
        log="$work/$(echo "$run" | tr -d '+' | tr ' =' '_-').log"
        (cd "$root" && timeout 120 "$work/obj/bench" $run +lanes=$lanes +period_ns=0.7407) > "$log" 2>&1
        # The simulator's own report lines start with a dash and follow the verdict
        if [ "$(grep -v '^- ' "$log" | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
            echo "PASS lanes=$lanes $run"
            passed=$((passed + 1))
        else
            echo "FAIL lanes=$lanes $run: $(grep -m1 -E 'BENCH FAIL|Error|Assertion' "$log")"
            failed=$((failed + 1))
        fi
    done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
