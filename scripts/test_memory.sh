#!/usr/bin/env bash
# SRAM model test

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
output=$root/build/memory_test
passed=0
failed=0

mkdir -p "$output"

# Compile and run one set of models
run_test() {
    local name=$1
    shift
    local log=$output/$name.log

    echo "$name: compiling"
    if ! iverilog -g2012 -o "$output/$name.vvp" "$root/tests/memory/memory_test.v" "$@" > "$log" 2>&1; then
        echo "$name: compile failed, see $log"
        return 2
    fi

    echo "$name: running"
    timeout 60 vvp -n "$output/$name.vvp" >> "$log" 2>&1
    local status=$?
    local verdict
    verdict=$(grep -E '^MEMORY (PASS|FAIL)' "$log" | tail -n 1)
    if [ $status -ne 0 ] || [ -z "$verdict" ]; then
        echo "$name: simulation did not finish (exit $status), see $log"
        return 2
    fi

    echo "$name: $verdict"
    grep '^FAIL' "$log" | head -n 6 | sed "s/^/$name:   /"
    [ "$verdict" = "MEMORY PASS" ]
}

# Pass on the project models
if run_test project "$root"/memory/fakeram_256x64.v "$root"/memory/fakeram7_256x32.v "$root"/memory/fakeram7_128x64.v; then
    echo "PASS project models"
    passed=$((passed + 1))
else
    echo "FAIL project models"
    failed=$((failed + 1))
fi

# Catch the kit model that ORs each write
# Icarus cannot parse the model's specify block, so a copy without it is made under the build folder.
kit_model=${FLOW_HOME:-}/platforms/asap7/verilog/fakeram_256x64.v
if [ -z "${FLOW_HOME:-}" ] || [ ! -f "$kit_model" ]; then
    echo "FAIL kit model: $kit_model not found"
    failed=$((failed + 1))
else
    sed '/^ *specify/,/^ *endspecify/d' "$kit_model" > "$output/kit_fakeram_256x64.v"
    run_test kit "$output/kit_fakeram_256x64.v" "$root"/memory/fakeram7_256x32.v "$root"/memory/fakeram7_128x64.v
    status=$?
    if [ $status -eq 1 ] && grep -q '^FAIL fakeram_256x64 plain write' "$output/kit.log"; then
        echo "PASS kit model: the OR-write model is caught"
        passed=$((passed + 1))
    else
        echo "FAIL kit model: the OR-write model was not caught"
        failed=$((failed + 1))
    fi
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
