#!/usr/bin/env bash
# Spare cell check on broken copies of the placed database

set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

# Read the arguments: [RESULTS_FOLDER [REGION]]
results=${1:-build/flow/results/asap7/tbu/${FLOW_VARIANT:-base}}
region=${2:-flush}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

# Record one case
record() {
    if [ "$1" -eq 0 ]; then
        passed=$((passed + 1))
        echo "PASS $2"
    else
        failed=$((failed + 1))
        echo "FAIL $2"
    fi
}

# Run the floorplan check on a results folder, keeping its output
check() {
    local folder=$1 log=$2
    FLOW_RESULTS=$folder timeout 900 openroad -exit -no_splash -threads 4 scripts/check_floorplan.tcl > "$log" 2>&1
    local status=$?
    grep -E '^check_floorplan: (PASS|FAIL) spares|^check_floorplan: spares' "$log"
    return $status
}

for file in 1_synth.odb 3_3_place_gp.odb; do
    if [ ! -s "$results/$file" ]; then
        echo "spares test: $results/$file not found"
        echo "0 passed, 1 failed"
        exit 1
    fi
done
command -v openroad > /dev/null || { echo "spares test: openroad not found"; echo "0 passed, 1 failed"; exit 1; }

# Check the database as placed
echo "spares test: checking $results/3_3_place_gp.odb"
check "$results" "$work/placed.log"
items=$(grep -c '^check_floorplan: PASS spares' "$work/placed.log")
if [ "$items" -eq 7 ] && ! grep -q '^check_floorplan: FAIL spares' "$work/placed.log"; then
    record 0 "the placed database passes the 7 spare items"
else
    record 1 "the placed database passes $items of the 7 spare items"
fi

# Break a copy and check it
# Each case must fail the check on the items that it names.
for case in region detached; do
    mkdir -p "$work/$case"
    ln -s "$(cd "$results" && pwd)/1_synth.odb" "$work/$case/1_synth.odb"
    echo "spares test: case $case, region $region"
    if ! SPARES_DB=$results/3_3_place_gp.odb SPARES_COPY=$work/$case/3_3_place_gp.odb SPARES_REGION=$region \
            SPARES_CASE=$case timeout 600 openroad -exit -no_splash -threads 1 tests/spares/break_spares.tcl \
            > "$work/$case.break.log" 2>&1; then
        tail -n 5 "$work/$case.break.log"
        record 1 "case $case: the copy could not be written"
        continue
    fi
    grep '^break spares:' "$work/$case.break.log"
    check "$work/$case" "$work/$case.log"
    status=$?
    case $case in
        region)
            grep -q "^check_floorplan: FAIL spares: regions: .*no group in {$region}" "$work/$case.log"
            ;;
        detached)
            grep -q '^check_floorplan: FAIL spares: inputs tied' "$work/$case.log" \
                && grep -q '^check_floorplan: FAIL spares: switched region' "$work/$case.log"
            ;;
    esac
    found=$?
    if [ "$status" -ne 0 ] && [ "$found" -eq 0 ]; then
        record 0 "case $case fails the check (exit $status)"
    else
        record 1 "case $case does not fail the check as expected (exit $status)"
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
