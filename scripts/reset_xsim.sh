#!/usr/bin/env bash
# Netlist reset simulation

set -uo pipefail
cd "$(dirname "$0")/.."

if [ $# -ne 1 ]; then
    echo "usage: scripts/reset_xsim.sh NETLIST" >&2
    exit 2
fi
netlist=$1
work=build/sims/reset
passed=0
failed=0

if [ ! -s "$netlist" ]; then
    echo "reset_xsim: FAIL netlist $netlist is missing or empty"
    echo "0 passed, 1 failed"
    exit 1
fi
if [ -z "${FLOW_HOME:-}" ] || [ ! -d "$FLOW_HOME/platforms/asap7/verilog/stdcell" ]; then
    echo "reset_xsim: FAIL the kit's cell models are not under \$FLOW_HOME/platforms/asap7/verilog/stdcell"
    echo "0 passed, 1 failed"
    exit 1
fi
rm -rf "$work"
mkdir -p "$work/cells"

# Copy the cell models for each threshold voltage
# The kit ships RVT models only. LVT and SLVT cells have the same function, so
# their models are the RVT ones renamed.
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell
library=(-l "$stdcell/empty.v")
for model in "$stdcell"/asap7sc7p5t_*.v; do
    name=$(basename "$model" .v)
    cp "$model" "$work/cells/$name.v"
    sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$model" > "$work/cells/${name}_L.v"
    sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' "$model" > "$work/cells/${name}_SL.v"
    library+=(-l "$work/cells/$name.v" -l "$work/cells/${name}_L.v" -l "$work/cells/${name}_SL.v")
done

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
    if ! iverilog -g2012 -o "$work/$name.vvp" -s reset_tb tests/reset/reset_tb.sv "$design" memory/*.v \
            "${library[@]}" > "$work/$name.compile.log" 2>&1; then
        echo "reset_xsim: $name: compile failed, see $work/$name.compile.log"
        grep -v 'sorry: ifnone' "$work/$name.compile.log" | head -n 5
        return 2
    fi
    echo "reset_xsim: $name: simulating"
    timeout 600 vvp -n "$work/$name.vvp" > "$log" 2>&1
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
# Every pin that grst_n reaches is tied high in a copy, so the core never resets.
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
