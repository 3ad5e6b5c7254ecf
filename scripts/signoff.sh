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

# Run the command on the whole block
# SIGNOFF OPEN also exits 0, so the verdict line is read as well.
step command bash -c 'signoff run signoff/tbu.toml --out build/signoff/tbu | tee build/signoff/logs/verdict.log; tail -n 1 build/signoff/logs/verdict.log | grep -q "^SIGNOFF PASS"'

# Run the project's own checks on the final database
for check in scan-shift reset-sim domain-off slvt idle-power ir-drop; do
    step "$check" make --no-print-directory "$check"
done

# Report the clock tree after the tree stage and on the routed block
step clock-report make --no-print-directory clock-report

# Write the hand-off views
step handoff make --no-print-directory handoff

printf '%s\n' "${results[@]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
