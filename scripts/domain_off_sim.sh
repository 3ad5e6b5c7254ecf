#!/usr/bin/env bash
# Netlist domain-off simulation

set -uo pipefail
cd "$(dirname "$0")/.."

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
    echo "usage: scripts/domain_off_sim.sh NETLIST [RTL_CHECKPOINT_OR_DIRECTORY]" >&2
    exit 2
fi
netlist=$1
work=build/sims/domain_off
passed=0
failed=0

stop() {
    echo "domain_off_sim: FAIL $1"
    echo "$passed passed, $((failed + 1)) failed"
    exit 1
}

# Take the RTL that the netlist was built from
# The flow keeps its elaborated RTL beside the synthesized netlist, so a
# netlist from the flow is held to its own sources even while rtl/ moves on.
source_rtl=${2:-}
if [ -z "$source_rtl" ]; then
    source_rtl=$(dirname "$netlist")/1_1_yosys_canonicalize.rtlil
    [ -f "$source_rtl" ] || source_rtl=rtl
fi

if [ ! -s "$netlist" ]; then
    stop "netlist $netlist is missing or empty"
fi
if [ -z "${FLOW_HOME:-}" ] || [ ! -d "$FLOW_HOME/platforms/asap7/verilog/stdcell" ]; then
    stop "the kit's cell models are not under \$FLOW_HOME/platforms/asap7/verilog/stdcell"
fi
rm -rf "$work"
mkdir -p "$work/cells"

# Copy the cell models for each threshold voltage
# The kit ships RVT models only. LVT and SLVT cells have the same function, so
# their models are the RVT ones renamed.
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell
library=(-l "$stdcell/empty.v")
models=("$stdcell/empty.v")
for model in "$stdcell"/asap7sc7p5t_*.v; do
    name=$(basename "$model" .v)
    cp "$model" "$work/cells/$name.v"
    sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$model" > "$work/cells/${name}_L.v"
    sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' "$model" > "$work/cells/${name}_SL.v"
    library+=(-l "$work/cells/$name.v" -l "$work/cells/${name}_L.v" -l "$work/cells/${name}_SL.v")
    models+=("$model")
done
models+=(memory/*.v)

# Read the reset value of every register from the RTL
# Each flop of the domain is later held to the value that the domain reset
# gives its register, and flops without one are left unchecked.
echo "domain_off_sim: reading the reset values of the registers in $source_rtl"
library_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
if [[ "$source_rtl" == *.rtlil ]]; then
    read_sources="read_rtlil $source_rtl"
elif [ -d "$source_rtl" ]; then
    read_sources="read_liberty -lib $(ls "$library_dir"/asap7sc7p5t_SEQ_RVT_TT_nldm_*.lib) $(ls "$library_dir"/asap7sc7p5t_SIMPLE_RVT_TT_nldm_*.lib.gz)
        read_verilog -lib memory/fakeram_256x64.v memory/fakeram7_256x32.v memory/fakeram7_128x64.v
        read_slang -D SYNTHESIS --ignore-assertions --top tbu $(ls "$source_rtl"/*.sv | tr '\n' ' ')"
else
    stop "$source_rtl is neither a checkpoint nor a directory of sources"
fi
if ! yosys -q -l "$work/reset_values.log" -p "
        $read_sources
        hierarchy -check -top tbu
        proc
        flatten
        opt_expr
        opt_clean
        opt_dff
        write_json $work/reset_values.json" > /dev/null 2>&1; then
    stop "Yosys could not read the RTL, see $work/reset_values.log"
fi

# Rename the tie cells in a copy
# Scan stitching names each tie cell after the net that it drives, which
# Verilog does not allow in one module, and the simulator refuses it.
simulated=$work/netlist.v
sed -E 's/^(\s*TIE(HI|LO)x1_ASAP7_75t_[A-Z]+\s+)(\\?[^ ]+)(\s+\()/\1\3_cell\4/' "$netlist" > "$simulated"
echo "domain_off_sim: $(diff "$netlist" "$simulated" | grep -c '^>') tie cell(s) renamed in $simulated"

# Build and run one netlist, 0 on pass, 1 on fail, 2 when it cannot run
run_case() {
    local name=$1 design=$2
    local case_dir=$work/$name
    local log=$case_dir/simulation.log
    mkdir -p "$case_dir"
    echo "domain_off_sim: $name: generating probes for $design"
    if ! python3 tests/domain_off/probes.py --netlist "$design" --reset-values "$work/reset_values.json" \
            --output "$case_dir/probes.svh" --names "$case_dir/flops.txt" "${models[@]}" > "$case_dir/probes.log" 2>&1; then
        echo "domain_off_sim: $name: probe generation failed, see $case_dir/probes.log"
        tail -n 5 "$case_dir/probes.log"
        return 2
    fi
    sed "s/^/domain_off_sim: $name: /" "$case_dir/probes.log"
    echo "domain_off_sim: $name: compiling"
    if ! iverilog -g2012 -I "$case_dir" -o "$case_dir/simulation.vvp" -s domain_off_tb tests/domain_off/domain_off_tb.sv \
            "$design" memory/*.v "${library[@]}" > "$case_dir/compile.log" 2>&1; then
        echo "domain_off_sim: $name: compile failed, see $case_dir/compile.log"
        grep -v 'sorry: ifnone' "$case_dir/compile.log" | head -n 5
        return 2
    fi
    echo "domain_off_sim: $name: simulating"
    timeout 1200 vvp -n "$case_dir/simulation.vvp" +names="$case_dir/flops.txt" > "$log" 2>&1
    local status=$?
    local verdict
    verdict=$(grep -E '^DOMAIN OFF (PASS|FAIL)$' "$log" | tail -n 1)
    if [ $status -ne 0 ] || [ -z "$verdict" ]; then
        echo "domain_off_sim: $name: simulation did not finish (exit $status), see $log"
        return 2
    fi
    grep -E '^domain_off_tb: ' "$log" | sed "s/^domain_off_tb:/domain_off_sim: $name:/"
    grep -E '^FAIL ' "$log" | head -n 8 | sed "s/^/domain_off_sim: $name: /"
    echo "domain_off_sim: $name: $verdict"
    [ "$verdict" = "DOMAIN OFF PASS" ]
}

# Check the netlist
if run_case netlist "$simulated"; then
    echo "PASS domain off, clamped and powered up again"
    passed=$((passed + 1))
else
    echo "FAIL domain off, clamped and powered up again"
    failed=$((failed + 1))
fi

# Catch a missing clamp
# A copy replaces the clamp of the domain's beat valid by a buffer, so the
# unknown domain reaches the write-out.
broken=$work/no_clamp.v
if ! python3 - "$simulated" "$broken" <<'EOF'
import re
import sys

with open(sys.argv[1]) as handle:
    text = handle.read()
gate = re.compile(r"(\n\s*)\S+(\s+\\u_clamp_stream\.clamp_bit\[132\]\.low\.u_gate\s*\()([^;]*?)\)\s*;")
matches = list(gate.finditer(text))
if len(matches) != 1:
    sys.exit(f"found {len(matches)} instances of u_clamp_stream.clamp_bit[132].low.u_gate, expected one")
match = matches[0]
pins = re.sub(r"\.B\s*\([^()]*\)\s*,?", "", match.group(3)).rstrip().rstrip(",")
text = text[:match.start()] + match.group(1) + "BUFx2_ASAP7_75t_R" + match.group(2) + pins + ");" + text[match.end():]
with open(sys.argv[2], "w") as handle:
    handle.write(text)
EOF
then
    echo "FAIL missing clamp: could not make the copy"
    failed=$((failed + 1))
else
    echo "domain_off_sim: missing clamp: u_clamp_stream.clamp_bit[132].low.u_gate is a buffer in $broken"
    run_case no_clamp "$broken"
    status=$?
    if [ $status -eq 1 ] && grep -qE 'went unknown while clamped|control output unknown' "$work/no_clamp/simulation.log"; then
        echo "PASS missing clamp is caught"
        passed=$((passed + 1))
    else
        echo "FAIL missing clamp is not caught"
        failed=$((failed + 1))
    fi
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
