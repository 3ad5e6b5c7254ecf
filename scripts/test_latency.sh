#!/usr/bin/env bash
# Acceptance-to-write test

# The bench may not reach inside the design, and it already has its twelve
# runs, so this run is built apart with tests/latency/bank_probe.sv, which
# binds a trace of the bank macro pins into tbu.
set -uo pipefail
cd "$(dirname "$0")/.."
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
work=build/latency
rm -rf "$work"
mkdir -p "$work"

# Build the bench with the probe
echo "latency: building (4 threads)"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -DFUNCTIONAL -j 4 --top-module tbu_tb \
        --output-groups 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
        --Mdir "$work/obj" -o bench \
        "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" \
        memory/*.v rtl/*.sv tb/tbu_reference.sv tb/tbu_stimulus.sv tb/tbu_bank_trace.sv tb/tbu_pmic.sv tb/tbu_tb.sv \
        tests/latency/bank_probe.sv > "$work/build.log" 2>&1; then
    grep -m 5 '%Error' "$work/build.log"
    echo "latency: FAIL, the bench did not build, see $work/build.log"
    exit 1
fi

# Run it under the bench's own watchdog
echo "latency: running +test=latency"
log=$work/latency.log
timeout 120 "$work/obj/bench" +test=latency +period_ns=0.909 > "$log" 2>&1
grep -h '^FIGURE\|^ERROR' "$log"

# Verilator's own report follows the bench's last line
last=$(grep -v '^- ' "$log" | tail -n 1)
if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    echo "latency: PASS"
    exit 0
fi
echo "latency: FAIL, see $log"
exit 1
