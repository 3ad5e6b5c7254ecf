#!/usr/bin/env bash
# Overflow clear window test

# Every tbu_sync is replaced by tests/clear_window/tbu_sync_late.sv, which
# takes each changing bit one destination cycle late at random. Without it the
# clear acknowledge and the cleared count reach hclk on the same edge, and a
# zero window that is too short never shows a mixed code.
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

usage() {
    echo "usage: $0 [--seed N] [--seeds COUNT] [--plain-sync] [--patch FILE] [--out FOLDER] [RTL_FOLDER]"
}

# Stop with a failure
give_up() {
    echo "clear window: FAIL, $1"
    exit 1
}

# Read the options
first_seed=1
seed_count=8
plain_sync=0
patch_file=
output=
rtl=rtl
while [ $# -gt 0 ]; do
    case $1 in
        --seed) [ $# -ge 2 ] || give_up "--seed needs a number"; first_seed=$2; shift 2 ;;
        --seeds) [ $# -ge 2 ] || give_up "--seeds needs a number"; seed_count=$2; shift 2 ;;
        --plain-sync) plain_sync=1; shift ;;
        --patch) [ $# -ge 2 ] || give_up "--patch needs a file"; patch_file=$2; shift 2 ;;
        --out) [ $# -ge 2 ] || give_up "--out needs a folder"; output=$2; shift 2 ;;
        -h|--help) usage; exit 0 ;;
        -*) usage; give_up "unknown option $1" ;;
        *) rtl=$1; shift ;;
    esac
done
[[ $first_seed =~ ^[0-9]+$ && $first_seed -gt 0 ]] || give_up "seed '$first_seed' is not a positive number"
[[ $seed_count =~ ^[0-9]+$ && $seed_count -gt 0 ]] || give_up "seed count '$seed_count' is not a positive number"
if [ -z "$output" ]; then
    if [ $plain_sync -eq 1 ]; then
        output=build/clear_window/plain
    else
        output=build/clear_window/late
    fi
fi

# Check the tools and sources
command -v verilator > /dev/null || give_up "verilator not found"
cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
[ -f "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" ] || give_up "platform cell models not found under \$FLOW_HOME"
[ -f "$rtl/tbu.sv" ] && [ -f "$rtl/tbu_sync.sv" ] || give_up "$rtl holds no tbu.sv and tbu_sync.sv"
rtl=$(cd "$rtl" && pwd)
rm -rf "$output"
mkdir -p "$output" || give_up "cannot make $output"

# Copy the RTL and apply the patch
if [ -n "$patch_file" ]; then
    [ -f "$patch_file" ] || give_up "$patch_file not found"
    command -v patch > /dev/null || give_up "patch not found"
    mkdir -p "$output/tree"
    cp -r "$rtl" "$output/tree/rtl"
    echo "clear window: applying $patch_file to a copy of $rtl"
    if ! patch -p1 -d "$output/tree" < "$patch_file" > "$output/patch.log" 2>&1; then
        cat "$output/patch.log"
        give_up "the patch does not apply"
    fi
    rtl=$output/tree/rtl
fi

# Pick the synchronizer
design=()
for file in "$rtl"/*.sv; do
    [ "$(basename "$file")" = tbu_sync.sv ] || design+=("$file")
done
if [ $plain_sync -eq 1 ]; then
    sync_model=$rtl/tbu_sync.sv
    echo "clear window: building $rtl with the plain synchronizer (2 threads)"
else
    sync_model=tests/clear_window/tbu_sync_late.sv
    echo "clear window: building $rtl with the late-bit synchronizer model (2 threads)"
fi

# Build the bench
start=$SECONDS
if ! TMPDIR=/tmp verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -j 2 --top-module clear_window_tb \
        -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --Mdir "$output/obj" -o bench \
        "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" \
        memory/*.v "${design[@]}" "$sync_model" tb/tbu_pmic.sv tests/clear_window/clear_window_tb.sv \
        > "$output/build.log" 2>&1; then
    grep -m 5 '%Error' "$output/build.log"
    give_up "the bench did not build, see $output/build.log"
fi
echo "clear window: built in $((SECONDS - start)) s"

# Run each seed under a time limit
passed=0
failed=0
clears=0
quads=0
reads=0
wrong=0
resets=0
resets_wrong=0
for ((seed = first_seed; seed < first_seed + seed_count; seed++)); do
    log=$output/seed_$seed.log
    echo "clear window: running seed $seed"
    timeout 60 "$output/obj/bench" +seed=$seed > "$log" 2>&1
    status=$?
    grep -h "^seed $seed: gclk" "$log" | sed 's/^/  /'
    grep -h '^seed .* clear \|^seed .* reset:\|^ERROR\|^%Error\|^\[.*\] %Error' "$log" | head -n 20 | sed 's/^/  /'
    grep -h '^sync model .*u_overflow_sync' "$log" | sed 's/^/  /'
    summary=$(grep -h "^seed $seed: [0-9]* clears" "$log")
    if [ -n "$summary" ]; then
        clears=$((clears + $(echo "$summary" | awk '{print $3}')))
        quads=$((quads + $(echo "$summary" | awk '{print $5}')))
        reads=$((reads + $(echo "$summary" | awk '{print $8}')))
        wrong=$((wrong + $(echo "$summary" | awk '{print $15}')))
    fi
    reset_summary=$(grep -h "^seed $seed reset:" "$log")
    if [ -n "$reset_summary" ]; then
        resets=$((resets + 1))
        [ "$(echo "$reset_summary" | awk '{print $(NF - 1)}')" = 0 ] || resets_wrong=$((resets_wrong + 1))
    fi

    # Pass a seed only when both cases ran and passed
    clear_case=$(grep -h "^seed $seed: clear cases " "$log" | awk '{print $NF}')
    reset_case=$(grep -h "^seed $seed: grst_n case " "$log" | awk '{print $NF}')
    if [ $status -eq 0 ] && grep -q "^CLEAR WINDOW PASS seed $seed\$" "$log" && ! grep -q '^ERROR\|%Error' "$log" \
            && [ "$clear_case" = PASS ] && [ "$reset_case" = PASS ]; then
        echo "clear window: seed $seed PASS"
        passed=$((passed + 1))
    else
        echo "clear window: seed $seed FAIL (exit $status, clear cases ${clear_case:-not run}, grst_n case ${reset_case:-not run}), see $log"
        failed=$((failed + 1))
    fi
done

# Report the totals
echo "clear window: $passed seeds passed, $failed failed; $clears clears, $wrong of them with a wrong read; $quads overflow quads, $reads reads checked in $((SECONDS - start)) s"
echo "clear window: $resets grst_n cases, $resets_wrong of them with a wrong read"
if [ $failed -eq 0 ]; then
    echo "clear window: PASS"
    exit 0
fi
echo "clear window: FAIL"
exit 1
