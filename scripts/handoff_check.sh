#!/usr/bin/env bash
# Afton-TBU hand-off view check

set -uo pipefail
cd "$(dirname "$0")/.."
script_name=handoff_check

usage() {
    echo "usage: scripts/handoff_check.sh [--views DIR] [--threads N] [--tolerance PS]" >&2
    echo "  --views      the views that scripts/handoff.sh wrote, default build/handoff" >&2
    echo "  --threads    sessions run one thread each, this many at a time (1 to 4, default 4)" >&2
    echo "  --tolerance  largest difference between a timing model and the block, default 5 ps" >&2
    exit 2
}

views=build/handoff
threads=4
tolerance=5
while [ $# -gt 0 ]; do
    case $1 in
        --views) [ $# -ge 2 ] || usage; views=$2; shift 2 ;;
        --threads) [ $# -ge 2 ] || usage; threads=$2; shift 2 ;;
        --tolerance) [ $# -ge 2 ] || usage; tolerance=$2; shift 2 ;;
        *) usage ;;
    esac
done
if ! [[ "$threads" =~ ^[1-4]$ ]]; then
    echo "handoff_check: --threads takes 1 to 4" >&2
    exit 2
fi
work=$views/work
started=$SECONDS
export TMPDIR=/tmp

fail() {
    echo "handoff_check: FAIL $*" >&2
    exit 1
}
step() {
    echo "handoff_check: [$((SECONDS - started)) s] $*"
}
source scripts/handoff_settings.sh

# Check the tools and what the views were written with
for tool in openroad sta make klayout; do
    command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[ -n "${FLOW_HOME:-}" ] && [ -f "$FLOW_HOME/Makefile" ] || fail "FLOW_HOME does not point at OpenROAD-flow-scripts"
for record in facts.tcl manifest.tcl; do
    [ -s "$work/$record" ] || fail "no $work/$record, so $views was not written by scripts/handoff.sh"
done
final=$(sed -n 's/^set manifest(final) //p' "$work/manifest.tcl")
layer_map=$FLOW_HOME/platforms/asap7/KLayout/asap7.lyt
[ -s "$layer_map" ] || fail "no layer map $layer_map"
flow_settings
step "checking $views, $threads sessions at a time"
trap stop_sessions INT TERM
rm -f "$work"/model_check_*.tsv "$work/gds_facts.tcl"

# Read the GDS, time each model and annotate the netlist with each SPEF
status=0
if [ "$final" = 1 ]; then
    session gds klayout -b -rd gds="$views/tbu.gds" -rd tech="$layer_map" -rd facts="$work/gds_facts.tcl" \
        -r scripts/handoff_gds.py
fi
for corner in "${corners[@]}"; do
    session "model_$corner" env HANDOFF_OUT="$views" HANDOFF_CORNER="$corner" HANDOFF_TOLERANCE_PS="$tolerance" \
        sta -no_splash -threads 1 -exit scripts/handoff_model.tcl
done
if [ "$final" = 1 ]; then
    for corner in "${corners[@]}"; do
        session "spef_$corner" env HANDOFF_OUT="$views" HANDOFF_CORNER="$corner" HANDOFF_LIBS="${libraries[$corner]}" \
            sta -no_splash -threads 1 -exit scripts/handoff_spef.tcl
    done
fi
finish_sessions || status=1

# Check the views against each other
if [ "$final" = 1 ] && [ ! -s "$work/gds_facts.tcl" ]; then
    fail "the GDS could not be read, see $work/gds.log"
fi
session check env HANDOFF_OUT="$views" HANDOFF_LEFS="$lefs" HANDOFF_LIBS="${libraries[slow]}" \
    openroad -no_init -no_splash -threads 1 -exit scripts/handoff_check.tcl
finish_sessions || status=1

# Write the table of the models against the block
table=$views/model_check.txt
{
    echo "Timing models against the block's own timing, in ps"
    echo "Block: flat, with the parasitics of each corner. Model: the view alone, under the same external delays."
    echo "Derated: the block with the derates of the constraints, which the models leave out."
    echo
    printf '%-8s %-46s %-12s %9s %9s %9s %10s  %s\n' Corner Path Check Derated Block Model Difference Result
    for corner in "${corners[@]}"; do
        if [ -s "$work/model_check_$corner.tsv" ]; then
            awk -F '\t' '{printf "%-8s %-46s %-12s %9s %9s %9s %10s  %s\n", $1, $2, $3, $4, $5, $6, $7, $8}' \
                "$work/model_check_$corner.tsv"
        else
            printf '%-8s %s\n' "$corner" "not compared, see $work/model_$corner.log"
        fi
    done
} > "$table"
step "wrote $table"

if [ $status -ne 0 ]; then
    fail "the views do not agree"
fi
step "PASS"
