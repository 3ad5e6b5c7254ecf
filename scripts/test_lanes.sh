#!/usr/bin/env bash
# Resolve-lane count test

# Builds the testbench at each lane count (LANES, default "2 4") and runs the
# format runs and the workload.
# The bench may not override parameters, so the top's default is changed in a
# copy under build/lanes/ for each count.
set -uo pipefail
cd "$(dirname "$0")/.."
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
passed=0
failed=0

for lanes in ${LANES:-2 4}; do
    work=build/lanes/r$lanes
    rm -rf "$work"
    mkdir -p "$work"
    sed "s/parameter int RESOLVE_LANES = [0-9]*/parameter int RESOLVE_LANES = $lanes/" rtl/tbu.sv > "$work/tbu.sv"
    if ! grep -q "RESOLVE_LANES = $lanes" "$work/tbu.sv"; then
        echo "lanes $lanes: could not set the parameter in the copy"
        failed=$((failed + 1))
        continue
    fi

    # Build the bench at this count
    echo "lanes $lanes: building"
    sources=("$work/tbu.sv")
    for file in rtl/*.sv; do
        [ "$file" = rtl/tbu.sv ] || sources+=("$file")
    done
    if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
            -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -DFUNCTIONAL -j 4 --top-module tbu_tb \
            --Mdir "$work/obj" -o bench \
            "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" \
            memory/*.v "${sources[@]}" tb/tbu_reference.sv tb/tbu_stimulus.sv tb/tbu_bank_trace.sv tb/tbu_pmic.sv tb/tbu_tb.sv \
            > "$work/build.log" 2>&1; then
        echo "lanes $lanes: build failed, see $work/build.log"
        failed=$((failed + 1))
        continue
    fi

    # Run the format runs and the workload
    for run in merge modes workload; do
        log=$work/$run.log
        timeout 120 "$work/obj/bench" +test=$run +period_ns=0.909 > "$log" 2>&1
        # Verilator's own report follows the bench's last line
        last=$(grep -v '^- ' "$log" | tail -n 1)
        if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
            figure=$(grep -h "FIGURE resolve_lanes\|FIGURE flush_cycles" "$log" | tr '\n' ' ')
            echo "lanes $lanes: PASS $run $figure"
            passed=$((passed + 1))
        else
            echo "lanes $lanes: FAIL $run, see $log"
            failed=$((failed + 1))
        fi
    done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
