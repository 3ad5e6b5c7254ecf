#!/usr/bin/env bash
# Idle against full-load standard-cell power

set -uo pipefail
cd "$(dirname "$0")/.."

work=build/sims/power
if [ "${1:-}" = "-o" ] && [ $# -ge 2 ]; then
    work=$2
    shift 2
fi
if [ $# -lt 1 ] || [ $# -gt 2 ]; then
    echo "usage: scripts/idle_power.sh [-o FOLDER] DATABASE [LIMIT_PCT]" >&2
    exit 2
fi
database=$1
limit_pct=${2:-15}
passed=0
failed=0

stop() {
    echo "idle_power: FAIL $1"
    echo "$passed passed, $((failed + 1)) failed"
    exit 1
}

if [ ! -s "$database" ]; then
    stop "database $database is missing or empty"
fi
if ! [[ "$limit_pct" =~ ^[0-9]+([.][0-9]+)?$ ]]; then
    stop "limit '$limit_pct' is not a percentage"
fi
if [ -z "${FLOW_HOME:-}" ] || [ ! -d "$FLOW_HOME/platforms/asap7/verilog/stdcell" ]; then
    stop "the kit's cell models are not under \$FLOW_HOME/platforms/asap7/verilog/stdcell"
fi
for tool in openroad verilator python3; do
    command -v "$tool" > /dev/null || stop "$tool not found"
done
rm -rf "$work/cells" "$work/runs" "$work/obj" "$work"/*.v "$work"/*.log "$work"/*.activity "$work"/*.mw
mkdir -p "$work/cells" "$work/runs" || stop "cannot make $work"

# Write the netlist of the database
# Its instance and net names are the database's, so the activity annotates it
# directly. Taps, fill, decaps and antenna diodes have no logic function, so
# they are left out and counted.
echo "idle_power: writing the netlist of $database"
cat > "$work/write_netlist.tcl" <<'EOF'
read_db $::env(NETLIST_DB)
set physical [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {$signal_pins == 0 || [$master getType] == "CORE_ANTENNACELL"} {
    dict incr physical [$master getName]
  }
}
write_verilog -remove_cells [dict keys $physical] $::env(NETLIST_FILE)
set total 0
dict for {name count} $physical {
  incr total $count
}
puts "netlist: $total physical-only cells left out ([llength [dict keys $physical]] masters: [lsort [dict keys $physical]])"
EOF
if ! NETLIST_DB=$database NETLIST_FILE=$work/design.v timeout 900 openroad -no_init -no_splash -threads 1 -exit \
        "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 || [ ! -s "$work/design.v" ]; then
    grep -E "ERROR|Error" "$work/write_netlist.log" | head -n 3
    stop "could not write the netlist, see $work/write_netlist.log"
fi
grep '^netlist: ' "$work/write_netlist.log" | sed 's/^netlist:/idle_power:/'

# Prepare the netlist for simulation
# The top is renamed so that the bench's own dut can stand in front of it.
# Tie cells that share a name with their net are renamed too, which the
# simulator requires; a tie cell's power does not depend on activity.
sed -E -e 's/^module tbu\b/module tbu_netlist/' \
    -e 's/^(\s*TIE(HI|LO)x1_ASAP7_75t_[A-Z]+\s+)(\\?[^ ]+)(\s+\()/\1\3_cell\4/' \
    "$work/design.v" > "$work/design_simulation.v"
if ! grep -q '^module tbu_netlist' "$work/design_simulation.v"; then
    stop "no module tbu in $work/design.v"
fi

# Copy the cell models for each threshold voltage
# The kit's flop primitives fail +test=peak on a netlist in this simulator,
# where Icarus agrees with the RTL, so the flops come from plain models and
# are taken out of the kit's files.
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell
own_flops=$(grep -oE '^`[A-Z_]+\([A-Za-z0-9_]+\)' tests/power/flop_models.v | sed -E 's/.*\((.*)\)/\1/' | tr '\n' ' ')
if [ -z "$own_flops" ]; then
    stop "no flop model in tests/power/flop_models.v"
fi
cells=()
for model in "$stdcell"/asap7sc7p5t_*.v; do
    name=$(basename "$model" .v)
    for flavor in R L SL; do
        sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" "$model" \
            | awk -v own=" $own_flops " '
                /^module / { name = $2; sub(/\(.*/, "", name); skip = index(own, " " name " ") > 0 }
                !skip { print }
                /^endmodule/ { skip = 0 }' > "$work/cells/${name}_$flavor.v"
        cells+=("$work/cells/${name}_$flavor.v")
    done
done
echo "idle_power: $(echo $own_flops | wc -w) flop cells taken from tests/power/flop_models.v"

# Build the bench and the idle stimulus around the netlist
echo "idle_power: building the simulation (4 threads, a few minutes)"
if ! verilator --binary --timing --timescale 1ns/1ps --trace-saif -Wno-fatal -Wno-lint -Wno-style \
        -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -j 4 --top-module power_trace --Mdir "$work/obj" -o trace \
        tests/power/power_trace.vlt tests/power/power_trace.sv tests/power/bench_port.sv tests/power/idle_stimulus.sv \
        tests/power/flop_models.v tb/tbu_reference.sv tb/tbu_stimulus.sv tb/tbu_bank_trace.sv tb/tbu_pmic.sv tb/tbu_tb.sv \
        "$work/design_simulation.v" memory/*.v "${cells[@]}" > "$work/build.log" 2>&1; then
    grep -m 5 '%Error' "$work/build.log"
    stop "the simulation did not build, see $work/build.log"
fi

# Run the peak-load test and read the windows
echo "idle_power: running +test=peak"
log=$work/runs/full.log
timeout 1800 "$work/obj/trace" +test=peak > "$log" 2>&1
status=$?
if [ $status -ne 0 ] || [ "$(grep -v '^- ' "$log" | grep -c '^BENCH PASS$')" -ne 1 ] || grep -q 'BENCH FAIL' "$log"; then
    stop "+test=peak did not pass on the netlist (exit $status), see $log"
fi
peak_start=$(awk '/^FIGURE peak_start_ns / {print $3}' "$log")
peak_end=$(awk '/^FIGURE peak_end_ns / {print $3}' "$log")
read -r idle_start idle_end < <(awk '/^IDLE WINDOW / {print $3, $4}' "$log")
if grep -q '^IDLE FAIL' "$log"; then
    stop "$(grep '^IDLE FAIL' "$log")"
fi
if [ -z "$peak_start" ] || [ -z "$peak_end" ] || [ -z "${idle_start:-}" ] || [ -z "${idle_end:-}" ]; then
    stop "the run printed no peak or idle window, see $log"
fi
echo "idle_power: peak window $peak_start to $peak_end ns, idle window $idle_start to $idle_end ns"

# Trace to each end of both windows
# Each run starts from time zero and stops at one end, so a window's activity
# is the difference of the two runs at its ends.
pids=()
for end in "$idle_start" "$idle_end" "$peak_start" "$peak_end"; do
    timeout 1800 "$work/obj/trace" +test=peak +saif="$work/runs/to_$end.saif" +stop_ns="$end" \
        > "$work/runs/to_$end.log" 2>&1 &
    pids+=($!)
done
traced_failures=0
for pid in "${pids[@]}"; do
    wait "$pid" || traced_failures=$((traced_failures + 1))
done
if [ "$traced_failures" -ne 0 ]; then
    stop "$traced_failures traced run(s) failed, see $work/runs/"
fi
for end in "$idle_start" "$idle_end" "$peak_start" "$peak_end"; do
    if ! grep -q "^power_trace: stopped at" "$work/runs/to_$end.log" || [ ! -s "$work/runs/to_$end.saif" ]; then
        stop "the run to $end ns did not stop there, see $work/runs/to_$end.log"
    fi
done
python3 tests/power/activity_window.py "$work/runs/to_$idle_start.saif" "$work/runs/to_$idle_end.saif" \
    power_trace/idle/dut "$work/idle.activity" || stop "could not cut the idle window"
python3 tests/power/activity_window.py "$work/runs/to_$peak_start.saif" "$work/runs/to_$peak_end.saif" \
    power_trace/dut "$work/peak.activity" || stop "could not cut the peak window"

# Stop here when only the activity is wanted
# The IR drop script takes the peak window's activity from this run.
if [ -n "${POWER_ACTIVITY_ONLY:-}" ]; then
    echo "idle_power: activity written to $work/peak.activity and $work/idle.activity"
    exit 0
fi

# Compute standard-cell power for each window
power() {
    local label=$1
    POWER_DB=$database POWER_ACTIVITY=$work/$label.activity POWER_LABEL=$label \
        openroad -no_init -no_splash -threads 4 -exit scripts/idle_power.tcl > "$work/$label.log" 2>&1
    local status=$?
    grep -E '^idle_power: ' "$work/$label.log"
    local value
    value=$(awk -v label="$label" '$1 == "POWER" && $2 == label {print $3}' "$work/$label.log")
    if [ $status -ne 0 ] || [ -z "$value" ]; then
        echo "idle_power: $label: power could not be computed, see $work/$label.log"
        return 1
    fi
    echo "$value" > "$work/$label.mw"
    value=$(awk -v label="$label" '$1 == "CLOCK_POWER" && $2 == label {print $3}' "$work/$label.log")
    if [ -z "$value" ]; then
        echo "idle_power: $label: no Clock group power, see $work/$label.log"
        return 1
    fi
    echo "$value" > "$work/$label.clock.mw"
}
echo "idle_power: computing power at the typical corner"
power peak || stop "no peak power"
power idle || stop "no idle power"
peak_mw=$(cat "$work/peak.mw")
idle_mw=$(cat "$work/idle.mw")
clock_peak_mw=$(cat "$work/peak.clock.mw")
clock_idle_mw=$(cat "$work/idle.clock.mw")

# Write the figures
awk -v idle="$idle_mw" -v peak="$peak_mw" -v clock_idle="$clock_idle_mw" -v clock_peak="$clock_peak_mw" 'BEGIN {
    printf "FIGURE power_peak_mw %.3f\n", peak
    printf "FIGURE power_idle_mw %.3f\n", idle
    printf "FIGURE power_clock_peak_mw %.3f\n", clock_peak
    printf "FIGURE power_clock_idle_mw %.3f\n", clock_idle
    if (peak > 0) printf "FIGURE power_idle_ratio_pct %.2f\n", 100 * idle / peak
    if (clock_peak > 0) printf "FIGURE power_clock_idle_ratio_pct %.2f\n", 100 * clock_idle / clock_peak
    if (peak > 0) printf "FIGURE power_clock_peak_share_pct %.2f\n", 100 * clock_peak / peak
    if (idle > 0) printf "FIGURE power_clock_idle_share_pct %.2f\n", 100 * clock_idle / idle
}'

# Judge the ratio
echo "idle_power: estimate at the typical corner with zero-delay activity"
if awk -v idle="$idle_mw" -v peak="$peak_mw" -v limit="$limit_pct" 'BEGIN {
        if (peak <= 0) { printf "idle_power: full-load power %s mW is not positive\n", peak; exit 2 }
        ratio = 100 * idle / peak
        printf "idle_power: idle %.3f mW, full load %.3f mW, ratio %.2f%% against %s%%\n", idle, peak, ratio, limit
        exit (ratio <= limit) ? 0 : 1
    }'; then
    echo "PASS idle standard-cell power within $limit_pct% of full load"
    passed=$((passed + 1))
else
    echo "FAIL idle standard-cell power within $limit_pct% of full load"
    failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
