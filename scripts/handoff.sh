#!/usr/bin/env bash
# Afton-TBU hand-off views

set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
    echo "usage: scripts/handoff.sh [--stage STAGE] [--estimate] [--results DIR] [--flow-sdc FILE] [--out DIR] [--threads N]" >&2
    echo "  --stage     database to read, default 6_final (3_place or 4_1_cts while the flow runs)" >&2
    echo "  --estimate  estimate parasitics from placement in place of the SPEF" >&2
    echo "  --flow-sdc  the flow's SDC of that stage, default STAGE.sdc beside the database" >&2
    exit 2
}

stage=6_final
parasitics=spef
results=${FLOW_RESULTS:-build/flow/results/asap7/tbu/base}
flow_sdc=""
out=build/handoff
threads=4
while [ $# -gt 0 ]; do
    case $1 in
        --stage) [ $# -ge 2 ] || usage; stage=$2; shift 2 ;;
        --estimate) parasitics=estimate; shift ;;
        --results) [ $# -ge 2 ] || usage; results=$2; shift 2 ;;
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

# Check the tools
for tool in openroad make klayout; do
    command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[ -n "${FLOW_HOME:-}" ] && [ -f "$FLOW_HOME/Makefile" ] || fail "FLOW_HOME does not point at OpenROAD-flow-scripts"

# Check the inputs
final=0
if [ "$stage" = 6_final ]; then
    final=1
    [ "$parasitics" = spef ] || fail "stage 6_final is read with its SPEF, leave out --estimate"
elif [ "$parasitics" = spef ]; then
    fail "stage $stage has no SPEF, give --estimate"
fi
database=$results/$stage.odb
flow_sdc=${flow_sdc:-$results/$stage.sdc}
inputs=("$database" "$flow_sdc" constraints/tbu.sdc upf/tbu.upf)
if [ $final -eq 1 ]; then
    inputs+=("$results/6_final.gds" "$results/6_final.v")
fi
if [ "$parasitics" = spef ]; then
    inputs+=("$results/6_final.spef")
fi
for input in "${inputs[@]}"; do
    [ -s "$input" ] || fail "input $input is missing or empty"
done

# Propagate the clocks from the clock tree stage on
case $stage in
    [456]_*) clock_tree=1 ;;
    *) clock_tree=0 ;;
esac
step "stage $stage from $results, parasitics from $parasitics, views into $out"

# Find the kit's files as the flow's settings give them
# The slow corner is the platform's WC list and the fast one its BC list, each
# with the macros' Liberty, as the flow times them.
settings=$(MAKEFLAGS= make -s --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG=flow/config.mk \
    print-SLOW_LIB_FILES print-FAST_LIB_FILES print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS 2>&1) \
    || fail "make could not print the flow's settings: $settings"
setting() {
    local value
    value=$(printf '%s\n' "$settings" | sed -n "s/^$1: //p")
    [ -n "${value// /}" ] || fail "the flow's settings give no $1"
    for file in $value; do
        [ -s "$file" ] || fail "$1 names $file, which is missing"
    done
    echo $value
}
slow_libs=$(setting SLOW_LIB_FILES) || exit 1
fast_libs=$(setting FAST_LIB_FILES) || exit 1
tech_lef=$(setting TECH_LEF) || exit 1
cell_lef=$(setting SC_LEF) || exit 1
other_lefs=$(setting ADDITIONAL_LEFS) || exit 1
lefs="$tech_lef $cell_lef $other_lefs"
for macro in fakeram_256x64 fakeram7_256x32 fakeram7_128x64; do
    for list in "$slow_libs" "$fast_libs"; do
        [[ " $list " == *"/$macro.lib "* ]] || fail "the flow's corner lists miss $macro.lib"
    done
done
step "slow corner $(echo $slow_libs | wc -w) Liberty files, fast corner $(echo $fast_libs | wc -w)"

# Clear the views of an earlier run
# Only a folder that this script wrote, or an empty one, is cleared.
if [ -d "$out" ] && [ ! -d "$work" ] && [ -n "$(ls -A "$out")" ]; then
    fail "$out holds files that are not hand-off views, give another --out"
fi
rm -rf "$out"
mkdir -p "$work" || fail "cannot create $work"
if [ "$parasitics" = spef ]; then
    parasitics=$results/6_final.spef
fi

# Stop the sessions if this script is stopped
pids=()
trap 'kill "${pids[@]}" 2> /dev/null; exit 1' INT TERM

# Write the abstract and record the block's facts
netlist_env=()
if [ $final -eq 0 ]; then
    netlist_env=(HANDOFF_NETLIST="$out/tbu.v")
fi
step "abstract session started"
env HANDOFF_DB="$database" HANDOFF_LEF="$out/tbu.lef" HANDOFF_WORK="$work" HANDOFF_THREADS="$threads" \
    "${netlist_env[@]}" openroad -no_init -no_splash -threads "$threads" -exit scripts/handoff_abstract.tcl \
    > "$work/abstract.log" 2>&1 &
pids+=($!)

# Write one timing view a session
# The slow session also writes the constraints that both views were written with.
timing() {
    local corner=$1 libs=$2 sdc_out=$3
    env HANDOFF_CORNER="$corner" HANDOFF_LIBS="$libs" HANDOFF_DB="$database" HANDOFF_SDC=constraints/tbu.sdc \
        HANDOFF_PARASITICS="$parasitics" HANDOFF_CLOCK_TREE=$clock_tree HANDOFF_LIBERTY="$out/tbu_$corner.lib" \
        HANDOFF_SDC_OUT="$sdc_out" HANDOFF_WORK="$work" HANDOFF_THREADS="$threads" \
        openroad -no_init -no_splash -threads "$threads" -exit scripts/handoff_timing.tcl \
        > "$work/timing_$corner.log" 2>&1 &
    pids+=($!)
}
step "timing sessions started, one a corner"
timing slow "$slow_libs" "$out/tbu.sdc"
timing fast "$fast_libs" ""

# Wait for the sessions
session_failed=0
names=(abstract timing_slow timing_fast)
for index in 0 1 2; do
    name=${names[$index]}
    if wait "${pids[$index]}"; then
        grep -E '^handoff_[a-z]+: ' "$work/$name.log"
        step "$name session done"
    else
        grep -E '^handoff_[a-z]+: |^\[?(ERROR|Error)' "$work/$name.log" | tail -n 5
        echo "handoff: $name session failed, see $work/$name.log" >&2
        session_failed=1
    fi
done
pids=()
[ $session_failed -eq 0 ] || fail "a view session failed"
for view in tbu.lef tbu_slow.lib tbu_fast.lib tbu.sdc tbu.v; do
    [ -s "$out/$view" ] || [ $final -eq 1 -a "$view" = tbu.v ] || fail "no $out/$view was written"
done

# Copy the flow's own views
cp upf/tbu.upf "$out/tbu.upf" || fail "could not copy the UPF"
if [ $final -eq 1 ]; then
    cp "$results/6_final.gds" "$out/tbu.gds" || fail "could not copy the GDS"
    cp "$results/6_final.v" "$out/tbu.v" || fail "could not copy the netlist"
    cp "$results/6_final.spef" "$out/tbu.spef" || fail "could not copy the SPEF"
    step "copied the GDS, netlist, SPEF and UPF"
else
    step "copied the UPF, stage $stage has no GDS or SPEF"
fi

# Check the SPEF's design
if [ $final -eq 1 ]; then
    spef_design=$(grep -m 1 '^\*DESIGN' "$out/tbu.spef" | tr -d '"' | awk '{print $2}')
    [ "$spef_design" = tbu ] || fail "tbu.spef is for design '$spef_design'"
fi

# Check the GDS's top cell and extent against the die
if [ $final -eq 1 ]; then
    step "reading tbu.gds"
    cat > "$work/gds_top.py" <<'EOF'
import sys
import pya

layout = pya.Layout()
layout.read(gds)
x0, y0, x1, y1 = (float(value) for value in die.split())
tops = layout.top_cells()
names = " ".join(cell.name for cell in tops)
if len(tops) != 1 or tops[0].name != "tbu":
    print(f"handoff: gds: FAIL top cells {names}, only tbu expected")
    sys.exit(1)
box = tops[0].dbbox()
extent = f"{box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}"
if box.empty() or box.left < x0 - 1e-4 or box.bottom < y0 - 1e-4 or box.right > x1 + 1e-4 or box.top > y1 + 1e-4:
    print(f"handoff: gds: FAIL tbu spans {extent} um, outside the die {die} um")
    sys.exit(1)
print(f"handoff: gds: PASS top cell tbu spans {extent} um, within the die {die} um")
EOF
    klayout -b -rd gds="$out/tbu.gds" -rd die="$(cat "$work/die.txt")" -r "$work/gds_top.py" > "$work/gds.log" 2>&1
    gds_status=$?
    grep '^handoff: gds: ' "$work/gds.log"
    if [ $gds_status -ne 0 ] || ! grep -q '^handoff: gds: PASS' "$work/gds.log"; then
        fail "tbu.gds does not match the die, see $work/gds.log"
    fi
fi

# Check the views against each other and the layout
step "check session started"
HANDOFF_OUT="$out" HANDOFF_WORK="$work" HANDOFF_LEFS="$lefs" HANDOFF_SLOW_LIBS="$slow_libs" \
    HANDOFF_FLOW_SDC="$flow_sdc" HANDOFF_THREADS="$threads" \
    openroad -no_init -no_splash -threads "$threads" -exit scripts/handoff_check.tcl > "$work/check.log" 2>&1
check_status=$?
grep -E '^handoff_check: ' "$work/check.log"
if [ $check_status -ne 0 ] || ! grep -q '^handoff_check: [0-9]* passed, 0 failed$' "$work/check.log"; then
    fail "the views do not agree, see $work/check.log"
fi

# Summarize the views
step "views in $out"
for view in tbu.gds tbu.lef tbu_slow.lib tbu_fast.lib tbu.v tbu.spef tbu.sdc tbu.upf; do
    [ -f "$out/$view" ] || continue
    size=$(du -k "$out/$view" | cut -f1)
    case $view in
        tbu.lef) detail="$(awk '/^  SIZE / {print $2 " x " $4; exit}' "$out/$view") um, $(grep -c '^  PIN ' "$out/$view") pins, $(grep -c '^    LAYER ' "$out/$view") blocked layers" ;;
        *.lib) detail="$(grep -c 'timing()' "$out/$view") arcs, $(grep -c 'timing_type : setup' "$out/$view") setup, $(grep -c 'timing_type : hold' "$out/$view") hold, $(grep -cE 'timing_type : (rising|falling)_edge' "$out/$view") clock-to-output, $(grep -cE 'timing_type : combinational' "$out/$view") combinational" ;;
        tbu.v) detail="$(grep -cE '^ [A-Za-z][A-Za-z0-9_]* +\S+ +\(' "$out/$view") cells" ;;
        tbu.sdc) detail="$(grep -c '^create_clock' "$out/$view") clocks, $(grep -cE '^set_(input|output)_delay' "$out/$view") port delays" ;;
        *) detail="" ;;
    esac
    printf 'handoff:   %-13s %8d kB  %s\n' "$view" "$size" "$detail"
done
if [ $final -eq 0 ]; then
    echo "handoff: stage $stage, parasitics $([ "$parasitics" = estimate ] && echo estimated || echo from SPEF): these views are for trials, not for hand-off"
fi
step "PASS"
