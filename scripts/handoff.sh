#!/usr/bin/env bash
# Afton-TBU hand-off views

set -uo pipefail
cd "$(dirname "$0")/.."
script_name=handoff

usage() {
    echo "usage: scripts/handoff.sh [--results DIR] [--parasitics DIR] [--config FILE] [--out DIR] [--threads N]" >&2
    echo "       scripts/handoff.sh --stage STAGE --estimate [--results DIR] [--out DIR] [--threads N]" >&2
    echo "  --parasitics  sign-off's extraction of the final block, default build/signoff/tbu/parasitics" >&2
    echo "  --config      sign-off configuration whose modes are handed off, default signoff/tbu.toml" >&2
    echo "  --stage       database to read, default 6_final (3_place or 4_1_cts while the flow runs)" >&2
    echo "  --estimate    estimate parasitics from placement, for a stage before 6_final" >&2
    echo "  --flow-sdc    the flow's SDC of that stage, default STAGE.sdc beside the database" >&2
    echo "  --threads     sessions run one thread each, this many at a time (1 to 4, default 4)" >&2
    exit 2
}

stage=6_final
estimate=0
results=${FLOW_RESULTS:-build/flow/results/asap7/tbu/base}
parasitics_dir=build/signoff/tbu/parasitics
config=signoff/tbu.toml
flow_sdc=""
out=build/handoff
threads=4
while [ $# -gt 0 ]; do
    case $1 in
        --stage) [ $# -ge 2 ] || usage; stage=$2; shift 2 ;;
        --estimate) estimate=1; shift ;;
        --results) [ $# -ge 2 ] || usage; results=$2; shift 2 ;;
        --parasitics) [ $# -ge 2 ] || usage; parasitics_dir=$2; shift 2 ;;
        --config) [ $# -ge 2 ] || usage; config=$2; shift 2 ;;
        --flow-sdc) [ $# -ge 2 ] || usage; flow_sdc=$2; shift 2 ;;
        --out) [ $# -ge 2 ] || usage; out=$2; shift 2 ;;
        --threads) [ $# -ge 2 ] || usage; threads=$2; shift 2 ;;
        *) usage ;;
    esac
done
if ! [[ "$threads" =~ ^[1-4]$ ]]; then
    echo "handoff: --threads takes 1 to 4" >&2
    exit 2
fi
work=$out/work
started=$SECONDS
export TMPDIR=/tmp

fail() {
    echo "handoff: FAIL $*" >&2
    exit 1
}
step() {
    echo "handoff: [$((SECONDS - started)) s] $*"
}
source scripts/handoff_settings.sh

# Check the tools
for tool in openroad make klayout python3 sha256sum; do
    command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[ -n "${FLOW_HOME:-}" ] && [ -f "$FLOW_HOME/Makefile" ] || fail "FLOW_HOME does not point at OpenROAD-flow-scripts"

# Check the inputs
final=0
if [ "$stage" = 6_final ]; then
    final=1
    [ $estimate -eq 0 ] || fail "stage 6_final is read with sign-off's parasitics, leave out --estimate"
elif [ $estimate -eq 0 ]; then
    fail "stage $stage has no signed-off parasitics, give --estimate"
fi
database=$results/$stage.odb
flow_sdc=${flow_sdc:-$results/$stage.sdc}
inputs=("$database" "$flow_sdc" upf/tbu.upf "$config")
if [ $final -eq 1 ]; then
    inputs+=("$results/6_final.gds" "$results/6_final.v")
fi
for input in "${inputs[@]}"; do
    [ -s "$input" ] || fail "input $input is missing or empty"
done

# Check sign-off's parasitics
# The slow, typical and fast SPEF must all come from sign-off's extraction of
# this very database, which its report names with a checksum.
declare -A parasitics
if [ $final -eq 1 ]; then
    for corner in "${corners[@]}"; do
        spef=$parasitics_dir/${extraction_corner[$corner]}.spef
        [ -s "$spef" ] || fail "no signed-off parasitics $spef, run sign-off first or give --parasitics"
        parasitics[$corner]=$spef
    done
    report=$(dirname "$parasitics_dir")/report.json
    [ -s "$report" ] || fail "no sign-off report $report beside the parasitics"
    checksum=$(sha256sum "$database" | cut -d ' ' -f 1)
    grep -q "\"$checksum\"" "$report" || fail "$report does not name $database, so its parasitics are of another layout"
    step "parasitics from $parasitics_dir, extracted by sign-off from this database"
else
    for corner in "${corners[@]}"; do
        parasitics[$corner]=estimate
    done
fi

# Find the modes that sign-off times
modes=$(python3 -c '
import sys, tomllib
with open(sys.argv[1], "rb") as handle:
    for mode in tomllib.load(handle).get("mode", []):
        print(mode["name"], " ".join(mode["sdc"]))
' "$config") || fail "cannot read the modes of $config"
[ -n "$modes" ] || fail "$config names no mode"
while read -r mode files; do
    for file in $files; do
        [ -s "$file" ] || fail "mode $mode names $file, which is missing"
    done
done <<< "$modes"
func_sdc=$(awk '$1 == "func" {print $2}' <<< "$modes")
[ -n "$func_sdc" ] && [ "$(awk '$1 == "func"' <<< "$modes" | wc -w)" -eq 2 ] \
    || fail "$config must give mode func one SDC, which the timing views are written from"

# Propagate the clocks from the clock tree stage on
case $stage in
    [456]_*) clock_tree=1 ;;
    *) clock_tree=0 ;;
esac
flow_settings
step "stage $stage from $results, views into $out, $threads sessions at a time"

# Clear the views of an earlier run
# Only a folder that this script wrote, or an empty one, is cleared.
if [ -d "$out" ] && [ ! -d "$work" ] && [ -n "$(ls -A "$out")" ]; then
    fail "$out holds files that are not hand-off views, give another --out"
fi
rm -rf "$out"
mkdir -p "$work" || fail "cannot create $work"
trap stop_sessions INT TERM

# Record what this hand-off holds
{
    echo "set manifest(final) $final"
    echo "set manifest(stage) $stage"
    echo "set manifest(corners) {${corners[*]}}"
    echo "set manifest(modes) {$(awk '{print $1}' <<< "$modes" | paste -sd ' ')}"
    echo "set manifest(flow_sdc) {$flow_sdc}"
    echo "set manifest(database) {$database}"
} > "$work/manifest.tcl"

# Write the abstract, the netlists and the constraints of each mode
step "abstract and constraint sessions started"
netlist_env=()
if [ $final -eq 0 ]; then
    netlist_env=(HANDOFF_NETLIST="$out/tbu.v")
fi
session abstract env HANDOFF_DB="$database" HANDOFF_LEF="$out/tbu.lef" HANDOFF_WORK="$work" HANDOFF_THREADS=1 \
    HANDOFF_PG_NETLIST="$out/tbu_pg.v" "${netlist_env[@]}" \
    openroad -no_init -no_splash -threads 1 -exit scripts/handoff_abstract.tcl
while read -r mode files; do
    session "sdc_$mode" env HANDOFF_MODE="$mode" HANDOFF_MODE_SDC="$files" HANDOFF_LIBS="${libraries[slow]}" \
        HANDOFF_DB="$database" HANDOFF_PARASITICS="${parasitics[slow]}" HANDOFF_CLOCK_TREE=$clock_tree \
        HANDOFF_SDC_OUT="$out/tbu_$mode.sdc" HANDOFF_THREADS=1 \
        openroad -no_init -no_splash -threads 1 -exit scripts/handoff_sdc.tcl
done <<< "$modes"
finish_sessions || fail "a session failed"
step "abstract and constraints written"

# Write the early and the late timing view of each corner in a session of its own
step "timing sessions started, one a corner"
for corner in "${corners[@]}"; do
    session "timing_$corner" env HANDOFF_CORNER="$corner" HANDOFF_LIBS="${libraries[$corner]}" HANDOFF_DB="$database" \
        HANDOFF_SDC="$func_sdc" HANDOFF_PARASITICS="${parasitics[$corner]}" HANDOFF_CLOCK_TREE=$clock_tree \
        HANDOFF_EARLY="$out/tbu_${corner}_early.lib" HANDOFF_LATE="$out/tbu_${corner}_late.lib" \
        HANDOFF_WORK="$work" HANDOFF_THREADS=1 \
        openroad -no_init -no_splash -threads 1 -exit scripts/handoff_timing.tcl
done
finish_sessions || fail "a session failed"
step "timing views written"

# Copy the views that the flow and sign-off wrote
cp upf/tbu.upf "$out/tbu.upf" || fail "could not copy the UPF"
if [ $final -eq 1 ]; then
    cp "$results/6_final.gds" "$out/tbu.gds" || fail "could not copy the GDS"
    cp "$results/6_final.v" "$out/tbu.v" || fail "could not copy the netlist"
    for corner in "${corners[@]}"; do
        cp "${parasitics[$corner]}" "$out/tbu_$corner.spef" || fail "could not copy ${parasitics[$corner]}"
    done
    step "copied the GDS, the netlist, the UPF and the SPEF of each corner"

    # Compare the netlists with those that sign-off checked
    # Sign-off writes both from the same database for its equivalence and LVS
    # checks, so each must be the same file.
    signoff_layout=$(dirname "$parasitics_dir")/layout
    for pair in "tbu.v final.v" "tbu_pg.v final.pg.v"; do
        set -- $pair
        [ -s "$signoff_layout/$2" ] || fail "no $signoff_layout/$2 to compare $1 with"
        cmp -s "$out/$1" "$signoff_layout/$2" || fail "$1 differs from sign-off's $signoff_layout/$2"
    done
    step "tbu.v and tbu_pg.v equal the netlists that sign-off checked"
else
    step "copied the UPF, stage $stage has no GDS or SPEF"
fi

# Guard the timing views against the flat block
# The views take the slews at their pins from lumped pin capacitances, where
# the block has the parasitics of its port nets, so each view check that
# reads better than the block under a set of drivers and loads is moved by
# that amount.
step "guard sessions started"
rm -f "$work"/flat_guard_*.tcl "$work"/guard_*.tcl
flat_sessions guard "$out" "$final" "$database"
finish_sessions || fail "a session failed"
view_sessions guard "$out" 0
finish_sessions || fail "a session failed"
step "timing views guarded"

# Check the views against each other
bash scripts/handoff_check.sh --views "$out" --threads "$threads" || fail "the views do not agree"

# Summarize the views
step "views in $out"
for view in $(cd "$out" && ls); do
    [ -f "$out/$view" ] || continue
    size=$(du -k "$out/$view" | cut -f1)
    case $view in
        tbu.lef) detail="$(awk '/^  SIZE / {print $2 " x " $4; exit}' "$out/$view") um, $(grep -c '^  PIN ' "$out/$view") pins" ;;
        *.lib) detail="$(grep -c 'timing_type : setup' "$out/$view") setup, $(grep -c 'timing_type : hold' "$out/$view") hold, $(grep -cE 'timing_type : (rising|falling)_edge' "$out/$view") clock-to-output arcs" ;;
        tbu.v|tbu_pg.v) detail="$(grep -cE '^ [A-Za-z][A-Za-z0-9_]* +\S+ +\(' "$out/$view") cells" ;;
        *.sdc) detail="$(grep -c '^create_clock' "$out/$view") clocks, $(grep -cE '^set_(input|output)_delay' "$out/$view") port delays" ;;
        *) detail="" ;;
    esac
    printf 'handoff:   %-22s %8d kB  %s\n' "$view" "$size" "$detail"
done
if [ $final -eq 0 ]; then
    echo "handoff: stage $stage with estimated parasitics: these views are for trials, not for hand-off"
fi
step "PASS"
