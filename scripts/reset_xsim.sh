#!/usr/bin/env bash
# Netlist reset simulation

set -uo pipefail
cd "$(dirname "$0")/.."

work=build/sims/reset
if [ "${1:-}" = "-o" ] && [ $# -ge 2 ]; then
    work=$2
    shift 2
fi
if [ $# -ne 1 ]; then
    echo "usage: scripts/reset_xsim.sh [-o FOLDER] NETLIST_OR_DATABASE" >&2
    exit 2
fi
design=$1
passed=0
failed=0

stop() {
    echo "reset_xsim: FAIL $1"
    echo "$passed passed, $((failed + 1)) failed"
    exit 1
}

if [ ! -s "$design" ]; then
    stop "$design is missing or empty"
fi
if [ -z "${FLOW_HOME:-}" ] || [ ! -d "$FLOW_HOME/platforms/asap7/verilog/stdcell" ]; then
    stop "the kit's cell models are not under \$FLOW_HOME/platforms/asap7/verilog/stdcell"
fi
for tool in iverilog vvp; do
    command -v "$tool" > /dev/null || stop "$tool not found"
done
rm -rf "$work/cells" "$work"/*.v "$work"/*.vvp "$work"/*.log
mkdir -p "$work/cells" || stop "cannot make $work"
echo "reset_xsim: design $design"

# Write the netlist of a database
# Taps, fill, decaps and antenna diodes have no logic function, so they are
# left out and counted. Every other cell must find a model below.
netlist=$work/design.v
case $design in
    *.odb)
        command -v openroad > /dev/null || stop "openroad not found"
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
        echo "reset_xsim: writing the netlist of the database"
        if ! NETLIST_DB=$design NETLIST_FILE=$netlist timeout 900 openroad -no_init -no_splash -threads 1 -exit \
                "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 || [ ! -s "$netlist" ]; then
            grep -E "ERROR|Error" "$work/write_netlist.log" | head -n 3
            stop "netlist not written, see $work/write_netlist.log"
        fi
        grep '^netlist: ' "$work/write_netlist.log" | sed 's/^netlist:/reset_xsim:/'
        ;;
    *.v)
        cp "$design" "$netlist"
        ;;
    *)
        stop "$design is neither a database nor a netlist"
        ;;
esac

# Copy the cell models for each threshold voltage
# The kit ships RVT models only. LVT and SLVT cells have the same function, so
# their models are the RVT ones renamed.
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell
library=(-l "$stdcell/empty.v")
for model in "$stdcell"/asap7sc7p5t_*.v; do
    name=$(basename "$model" .v)
    for flavor in R L SL; do
        sed -E -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" \
            -e 's/^(\s*buf) (\(QN?, int_fwire_IQN?\);)/\1 #0.05 \2/' \
            "$model" > "$work/cells/${name}_$flavor.v"
        library+=(-l "$work/cells/${name}_$flavor.v")
    done
done

# Check the flop output delay
# The kit's flops switch in zero time. Behind a clock tree of zero-delay
# buffers, a flop whose clock arrives a few simulation steps late could sample
# a neighbor that has already switched, so every flop and latch output is
# delayed by 50 ps, well inside a gclk phase.
delayed=$(cat "$work/cells"/*_R.v | grep -c 'buf #0.05 (Q')
if [ "$delayed" -lt 20 ]; then
    stop "only $delayed flop outputs delayed in the kit's models, the model text has changed"
fi
echo "reset_xsim: $delayed flop and latch models with a 50 ps output delay"

# Rename the tie cells in a copy
# Scan stitching names each tie cell after the net that it drives, which
# Verilog does not allow in one module, and the simulator refuses it.
simulated=$work/netlist.v
sed -E 's/^(\s*TIE(HI|LO)x1_ASAP7_75t_[A-Z]+\s+)(\\?[^ ]+)(\s+\()/\1\3_cell\4/' "$netlist" > "$simulated"
echo "reset_xsim: $(diff "$netlist" "$simulated" | grep -c '^>') tie cell(s) renamed in $simulated"

# Build and run one netlist, 0 on pass, 1 on fail, 2 when it cannot run
run_case() {
    local name=$1 design=$2
    local log=$work/$name.log
    echo "reset_xsim: $name: compiling $design"
    if ! timeout 900 iverilog -g2012 -o "$work/$name.vvp" -s reset_tb tests/reset/reset_tb.sv "$design" memory/*.v \
            "${library[@]}" > "$work/$name.compile.log" 2>&1; then
        echo "reset_xsim: $name: compile failed, see $work/$name.compile.log"
        grep -v 'sorry: ifnone' "$work/$name.compile.log" | head -n 5
        return 2
    fi
    echo "reset_xsim: $name: simulating"
    timeout 900 vvp -n "$work/$name.vvp" > "$log" 2>&1
    local status=$?
    local verdict
    verdict=$(grep -E '^RESET (PASS|FAIL)$' "$log" | tail -n 1)
    if [ $status -ne 0 ] || [ -z "$verdict" ]; then
        echo "reset_xsim: $name: simulation did not finish (exit $status), see $log"
        return 2
    fi
    grep -E '^reset_tb: .*(samples of|known throughout|unknown in)' "$log" | sed "s/^reset_tb:/reset_xsim: $name:/"
    echo "reset_xsim: $name: $verdict"
    [ "$verdict" = "RESET PASS" ]
}

# Check the netlist
if run_case netlist "$simulated"; then
    echo "PASS control outputs known in and after reset"
    passed=$((passed + 1))
else
    echo "FAIL control outputs known in and after reset"
    failed=$((failed + 1))
fi

# Catch a netlist whose core reset is cut
# Every pin that grst_n reaches is tied high in a copy, so the core never
# resets. In a placed netlist this is the one input buffer of the port.
broken=$work/no_core_reset.v
sed -E 's/(\.[A-Za-z0-9_]+[[:space:]]*\()[[:space:]]*grst_n[[:space:]]*\)/\11'"'"'b1)/g' "$simulated" > "$broken"
cut=$(diff "$simulated" "$broken" | grep -c '^>')
if [ "$cut" -eq 0 ]; then
    echo "FAIL cut core reset: no pin connection to grst_n found in $simulated"
    failed=$((failed + 1))
else
    echo "reset_xsim: cut core reset: $cut pin connection(s) to grst_n tied high in $broken"
    run_case no_core_reset "$broken"
    status=$?
    if [ $status -eq 1 ] && grep -q 'FAIL .*frag_ready is' "$work/no_core_reset.log"; then
        echo "PASS cut core reset is caught"
        passed=$((passed + 1))
    else
        echo "FAIL cut core reset is not caught"
        failed=$((failed + 1))
    fi
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
