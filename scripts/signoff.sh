#!/usr/bin/env bash
# Afton-TBU sign-off run

set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/signoff/logs
passed=0
failed=0
results=()

# Run one step and keep its outcome
step() {
    local name=$1
    shift
    echo "signoff: $name started"
    "$@" > "build/signoff/logs/$name.log" 2>&1
    local status=$?
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        results+=("PASS $name")
    else
        failed=$((failed + 1))
        results+=("FAIL $name (exit $status, log build/signoff/logs/$name.log)")
    fi
    echo "signoff: ${results[-1]}"
    tail -n 3 "build/signoff/logs/$name.log"
}

# Run the command on the whole block and record its figures
# SIGNOFF OPEN also exits 0, so the verdict line is read as well. A run
# without --record compares its figures with runs/signoff.csv, which holds
# the last recorded run, so this run writes the file afresh.
step command bash -c 'signoff run signoff/tbu.toml --record -j 8 --out build/signoff/tbu | tee build/signoff/logs/verdict.log; tail -n 1 build/signoff/logs/verdict.log | grep -q "^SIGNOFF PASS"'

# Start the release run beside the own checks
# It applies the release bars and compares its figures with the record just
# written, so it runs only after a passing recorded run.
release_pid=
if [ "${results[-1]}" = "PASS command" ]; then
    echo "signoff: release started"
    ( signoff run signoff/tbu.toml --release -j 6 --out build/signoff/release \
        > build/signoff/logs/release.log 2>&1
      tail -n 1 build/signoff/logs/release.log | grep -q "^SIGNOFF PASS" ) &
    release_pid=$!
else
    failed=$((failed + 1))
    results+=("FAIL release (not run, since the recorded run did not pass)")
    echo "signoff: ${results[-1]}"
fi

# Run the project's own checks on the final database
for check in scan-shift reset-sim domain-off slvt idle-power ir-drop; do
    step "$check" make --no-print-directory "$check"
done

# Report the clock tree after the tree stage and on the routed block
step clock-report make --no-print-directory clock-report

# Write the hand-off views
step handoff make --no-print-directory handoff

# Time acceptance to write, count the domain clock edges and test the zero window of the clear
step test-latency make --no-print-directory test-latency
step test-domain-clock make --no-print-directory test-domain-clock
step test-clear-window make --no-print-directory test-clear-window

# Wait for the release run
if [ -n "$release_pid" ]; then
    wait "$release_pid"
    status=$?
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        results+=("PASS release")
    else
        failed=$((failed + 1))
        results+=("FAIL release (exit $status, log build/signoff/logs/release.log)")
    fi
    echo "signoff: ${results[-1]}"
    tail -n 3 build/signoff/logs/release.log
fi

printf '%s\n' "${results[@]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
