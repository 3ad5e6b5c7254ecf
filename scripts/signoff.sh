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

# Start ECO 1 beside the release 1.0 checks
# It reads only the released routed block, which make signoff has built by
# now, so it can route while release 1.0 is signed off.
echo "signoff: eco1 started"
make --no-print-directory eco1 > build/signoff/logs/eco1.log 2>&1 &
eco1_pid=$!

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

# Wait for ECO 1
wait "$eco1_pid"
status=$?
if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    results+=("PASS eco1")
else
    failed=$((failed + 1))
    results+=("FAIL eco1 (exit $status, log build/signoff/logs/eco1.log)")
fi
echo "signoff: ${results[-1]}"
tail -n 3 build/signoff/logs/eco1.log

# Sign off release 1.1 in the same way
if [ "${results[-1]}" = "PASS eco1" ]; then
    step eco1-command bash -c 'signoff run signoff/tbu_eco1.toml --record -j 8 --out build/signoff/tbu_eco1 | tee build/signoff/logs/eco1-verdict.log; tail -n 1 build/signoff/logs/eco1-verdict.log | grep -q "^SIGNOFF PASS"'
    eco1_release_pid=
    if [ "${results[-1]}" = "PASS eco1-command" ]; then
        echo "signoff: eco1-release started"
        ( signoff run signoff/tbu_eco1.toml --release -j 6 --out build/signoff/release_eco1 \
            > build/signoff/logs/eco1-release.log 2>&1
          tail -n 1 build/signoff/logs/eco1-release.log | grep -q "^SIGNOFF PASS" ) &
        eco1_release_pid=$!
    else
        failed=$((failed + 1))
        results+=("FAIL eco1-release (not run, since the recorded run did not pass)")
        echo "signoff: ${results[-1]}"
    fi
    for check in eco1-scan-shift eco1-reset-sim eco1-domain-off eco1-slvt eco1-idle-power eco1-ir-drop \
            eco1-clock-report eco1-handoff eco1-test-latency test-clear-window; do
        step "$check" make --no-print-directory "$check"
    done
    if [ -n "$eco1_release_pid" ]; then
        wait "$eco1_release_pid"
        status=$?
        if [ "$status" -eq 0 ]; then
            passed=$((passed + 1))
            results+=("PASS eco1-release")
        else
            failed=$((failed + 1))
            results+=("FAIL eco1-release (exit $status, log build/signoff/logs/eco1-release.log)")
        fi
        echo "signoff: ${results[-1]}"
        tail -n 3 build/signoff/logs/eco1-release.log
    fi
else
    failed=$((failed + 1))
    results+=("FAIL release 1.1 (not signed off, since ECO 1 did not build)")
    echo "signoff: ${results[-1]}"
fi

printf '%s\n' "${results[@]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
