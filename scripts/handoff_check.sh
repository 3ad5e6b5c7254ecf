#!/usr/bin/env bash
# Afton-TBU hand-off view check

set -uo pipefail
cd "$(dirname "$0")/.."
script_name=handoff_check

usage() {
    echo "usage: scripts/handoff_check.sh [--views DIR] [--threads N] [--tolerance PS]" >&2
    echo "  --views      the views that scripts/handoff.sh wrote, default build/handoff" >&2
    echo "  --threads    sessions run one thread each, this many at a time (1 to 4, default 4)" >&2
    echo "  --tolerance  amount by which a timing view may read better than the block, default 0.01 ps for rounding" >&2
    exit 2
}

views=build/handoff
threads=4
tolerance=0.01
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
for tool in openroad sta make klayout python3; do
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
rm -f "$work"/model_check_*.tsv "$work"/model_summary_*.tsv "$work"/flat_check_*.tcl "$work/gds_facts.tcl"

# Compare the abstract's header, pins and supply pins with release 1.1's
# Release 2.0 takes the place of release 1.1 at the top, so these sections
# must be equal to the committed reference. A difference fails the check at
# the end, after the other checks have run.
status=0
pins_differ=0
if python3 scripts/check_lef_pins.py "$views/tbu.lef" --reference tests/lef/release_1_1_pins.lef; then
    step "the abstract's pins equal release 1.1's"
else
    echo "$script_name: FAIL tbu.lef differs from release 1.1's pins and supply pins, or could not be read" >&2
    pins_differ=1
    status=1
fi

# Read the GDS, time the flat block at each corner and annotate the netlist with each SPEF
if [ "$final" = 1 ]; then
    session gds klayout -b -rd gds="$views/tbu.gds" -rd tech="$layer_map" -rd facts="$work/gds_facts.tcl" \
        -r scripts/handoff_gds.py
fi
database=$(sed -n 's/^set manifest(database) {\(.*\)}$/\1/p' "$work/manifest.tcl")
flat_sessions check "$views" "$final" "$database"
if [ "$final" = 1 ]; then
    for corner in "${corners[@]}"; do
        session "spef_$corner" env HANDOFF_OUT="$views" HANDOFF_CORNER="$corner" HANDOFF_LIBS="${libraries[$corner]}" \
            sta -no_splash -threads 1 -exit scripts/handoff_spef.tcl
    done
fi
finish_sessions || status=1

# Time each corner's views against the block and check the views against each other
if [ "$final" = 1 ] && [ ! -s "$work/gds_facts.tcl" ]; then
    fail "the GDS could not be read, see $work/gds.log"
fi
view_sessions check "$views" "$tolerance"
session check env HANDOFF_OUT="$views" HANDOFF_LEFS="$lefs" HANDOFF_LIBS="${libraries[slow]}" \
    openroad -no_init -no_splash -threads 1 -exit scripts/handoff_check.tcl
finish_sessions || status=1

# Write the table of the views against the block
table=$views/model_check.txt
{
    echo "Timing views against the flat block, slack in ps"
    if [ "$final" = 1 ]; then
        echo "Block: tbu.v with the SPEF of the corner and the clocks, exceptions and derates of tbu_func.sdc."
    else
        echo "Block: the database of stage $(sed -n 's/^set manifest(stage) //p' "$work/manifest.tcl") with estimated parasitics and the clocks, exceptions and derates of tbu_func.sdc."
    fi
    echo "Views: the late view read with -max and the early view with -min, with the same clocks, exceptions and derates"
    echo "and a derate of 1.0 on the views' cell. Both take the budgets of tbu_func.sdc from the clock port, with the block's"
    echo "mean clock arrival added to every input delay and taken from every output delay."
    echo "Pessimism: block slack less view slack, the worse of a rise and a fall at the port. A view fails where it reads"
    echo "more than $tolerance ps better than the block. Latency rows give the earliest and latest clock arrival at the registers."
    echo
    printf '%-8s %-10s %-30s %-7s %-17s %6s  %-28s  %s\n' Corner Condition "Drivers and loads" Ports Check Count \
        "Smallest pessimism" "Largest pessimism"
    for corner in "${corners[@]}"; do
        if [ -s "$work/model_summary_$corner.tsv" ]; then
            awk -F '\t' '{split($3, setting, " "); printf "%-8s %-10s %-30s %-7s %-17s %6d  %8.2f %-19s  %8.2f %s\n", $1, $2, setting[1] " " setting[2] " ps " setting[3] " fF", $4, $5, $6, $7, $8, $9, $10}' \
                "$work/model_summary_$corner.tsv"
        else
            printf '%-8s %s\n' "$corner" "not compared, see $work/view_check_$corner.log and $work/flat_check_$corner.log"
        fi
    done
    echo
    printf '%-8s %-10s %-22s %-7s %-17s %10s %10s %10s  %s\n' Corner Condition Port Ports Check Block View Pessimism Result
    for corner in "${corners[@]}"; do
        if [ -s "$work/model_check_$corner.tsv" ]; then
            awk -F '\t' '{printf "%-8s %-10s %-22s %-7s %-17s %10s %10s %10s  %s\n", $1, $2, $3, $4, $5, $6, $7, $8, $9}' \
                "$work/model_check_$corner.tsv"
        fi
    done
} > "$table"
step "wrote $table"

if [ $pins_differ -ne 0 ]; then
    fail "the abstract is not a drop-in for release 1.1, see the differences above"
fi
if [ $status -ne 0 ]; then
    fail "the views do not agree"
fi
step "PASS"
