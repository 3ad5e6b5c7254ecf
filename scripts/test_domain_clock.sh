#!/usr/bin/env bash
# Domain clock gating test

# The bench may not reach inside the design, and it already has its twelve
# runs, so this run is built apart with tests/domain_clock/domain_clock_probe.sv,
# which binds an edge counter on the output of u_gate_msaa into tbu.
set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
    echo "usage: $0 [--out FOLDER] [RTL_FOLDER]"
}

# Stop with a failure
give_up() {
    echo "domain clock: FAIL, $1"
    exit 1
}

# Read the options
work=build/domain_clock
rtl=rtl
while [ $# -gt 0 ]; do
    case $1 in
        --out) [ $# -ge 2 ] || give_up "--out needs a folder"; work=$2; shift 2 ;;
        -h|--help) usage; exit 0 ;;
        -*) usage; give_up "unknown option $1" ;;
        *) rtl=$1; shift ;;
    esac
done

# Check the tools and sources
command -v verilator > /dev/null || give_up "verilator not found"
cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
[ -f "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" ] || give_up "platform cell models not found under \$FLOW_HOME"
[ -f "$rtl/tbu.sv" ] || give_up "$rtl holds no tbu.sv"
rm -rf "$work"
mkdir -p "$work" || give_up "cannot make $work"

# Build the bench with the probe
echo "domain clock: building $rtl (3 threads)"
start=$SECONDS
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -DFUNCTIONAL -j 3 --top-module tbu_tb \
        --output-groups 3 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
        --Mdir "$work/obj" -o bench \
        "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" \
        memory/*.v "$rtl"/*.sv tb/tbu_reference.sv tb/tbu_stimulus.sv tb/tbu_bank_trace.sv tb/tbu_pmic.sv tb/tbu_tb.sv \
        tests/domain_clock/domain_clock_probe.sv > "$work/build.log" 2>&1; then
    grep -m 5 '%Error' "$work/build.log"
    give_up "the bench did not build, see $work/build.log"
fi
echo "domain clock: built in $((SECONDS - start)) s"

# Run it under the bench's own watchdog
echo "domain clock: running +test=domain_clock"
log=$work/domain_clock.log
timeout 120 "$work/obj/bench" +test=domain_clock +period_ns=0.909 > "$log" 2>&1
status=$?
grep -h '^FIGURE\|^ERROR' "$log"
[ $status -ne 124 ] || give_up "the run timed out after 120 s, see $log"

# Pass only a clean finish that measured all three windows
# Verilator's own report follows the bench's last line.
last=$(grep -v '^- ' "$log" | tail -n 1)
figures=$(grep -c '^FIGURE domain_clock_edges_' "$log")
if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log" && [ "$figures" -eq 3 ]; then
    echo "domain clock: PASS"
    exit 0
fi
give_up "see $log"
