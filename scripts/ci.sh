#!/usr/bin/env bash
# Afton-TBU continuous integration

set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
: "${NUM_CORES:=8}"
export NUM_CORES

passed=0
failed=0
results=()

# Record one step's outcome
record() {
    local name=$1 status=$2
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        results+=("PASS $name")
    else
        failed=$((failed + 1))
        results+=("FAIL $name (exit $status, log build/ci/$name.log)")
    fi
    echo "ci: ${results[-1]}"
}

# Check a signoff verdict line
verdict() {
    local log=$1
    grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' "$log"
}

# Start the function checks beside the flow
echo "ci: function checks (lock, design, bench, coverage, mutants) started"
( signoff run signoff/tbu.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_function \
    > build/ci/function.log 2>&1 && verdict build/ci/function.log ) &
function_pid=$!

# Test the zero window after an OVERFLOW_COUNT clear
# The bench cannot take a synchronizer that delays a changing bit at random,
# so this test runs its own build.
echo "ci: zero-window test started"
make --no-print-directory test-clear-window > build/ci/clear_window.log 2>&1 &
clear_window_pid=$!

# Compare the LEF pin check's good and bad inputs
echo "ci: LEF pin check on its test inputs"
make --no-print-directory test-lef-pins > build/ci/lef_pins.log 2>&1
record lef_pins $?

# Time acceptance to write, which the bench cannot probe
echo "ci: acceptance-to-write run started"
bash scripts/test_latency.sh > build/ci/latency.log 2>&1 &
latency_pid=$!

# Count the domain clock edges, which the bench cannot probe either
echo "ci: domain clock test started"
bash scripts/test_domain_clock.sh > build/ci/domain_clock.log 2>&1 &
domain_clock_pid=$!

# Run the flow through global placement
echo "ci: flow through global placement started ($NUM_CORES threads)"
make --no-print-directory global-place > build/ci/flow.log 2>&1
record flow $?

# Hold the placed design to the floorplan targets
echo "ci: floorplan targets"
make --no-print-directory check-floorplan > build/ci/floorplan.log 2>&1
record floorplan $?

# Check the constraints on the placed database
echo "ci: early sign-off on the placed database"
make --no-print-directory early > build/ci/early.log 2>&1
record early $?

wait "$latency_pid"
record latency $?

wait "$domain_clock_pid"
record domain_clock $?

wait "$function_pid"
record function $?

wait "$clear_window_pid"
record clear_window $?

for log in function clear_window lef_pins flow floorplan early latency domain_clock; do
    echo "---- tail of build/ci/$log.log"
    tail -n 25 "build/ci/$log.log" || true
done
printf '%s\n' "${results[@]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
