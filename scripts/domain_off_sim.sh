#!/usr/bin/env bash
# Netlist domain-off simulation

set -uo pipefail
cd "$(dirname "$0")/.."

work=build/sims/domain_off
if [ "${1:-}" = "-o" ] && [ $# -ge 2 ]; then
    work=$2
    shift 2
fi
if [ $# -lt 1 ] || [ $# -gt 2 ]; then
    echo "usage: scripts/domain_off_sim.sh [-o FOLDER] NETLIST_OR_DATABASE [RTL_CHECKPOINT_OR_DIRECTORY]" >&2
    exit 2
fi
design=$1
passed=0
failed=0

stop() {
    echo "domain_off_sim: FAIL $1"
    echo "$passed passed, $((failed + 1)) failed"
    exit 1
}

# Take the RTL that the design was built from
# The flow keeps its elaborated RTL beside its results, so a netlist or
# database from the flow is held to its own sources even while rtl/ moves on.
source_rtl=${2:-}
if [ -z "$source_rtl" ]; then
    source_rtl=$(dirname "$design")/1_1_yosys_canonicalize.rtlil
    [ -f "$source_rtl" ] || source_rtl=rtl
fi

if [ ! -s "$design" ]; then
    stop "$design is missing or empty"
fi
if [ -z "${FLOW_HOME:-}" ] || [ ! -d "$FLOW_HOME/platforms/asap7/verilog/stdcell" ]; then
    stop "the kit's cell models are not under \$FLOW_HOME/platforms/asap7/verilog/stdcell"
fi
for tool in iverilog vvp yosys python3; do
    command -v "$tool" > /dev/null || stop "$tool not found"
done
rm -rf "$work/cells" "$work/netlist" "$work/no_clamp" "$work"/*.v "$work"/*.log "$work"/*.json "$work"/*.txt
mkdir -p "$work/cells" || stop "cannot make $work"
echo "domain_off_sim: design $design"

# Find the database of the design
# A netlist that the flow wrote from a database (6_final.v) takes its domain
# from the database beside it.
netlist=$work/design.v
database=""
case $design in
    *.odb)
        database=$design
        ;;
    *.v)
        cp "$design" "$netlist"
        if [ -f "${design%.v}.odb" ]; then
            database=${design%.v}.odb
        fi
        ;;
    *)
        stop "$design is neither a database nor a netlist"
        ;;
esac

# Write the netlist and the region cells of the database
# Taps, fill, decaps and antenna diodes have no logic function, so they are
# left out and counted. Every other cell must find a model below. A cell
# belongs to the switched domain when its center lies in the region that
# holds u_msaa, because the rails there carry VDD_MSAA.
domain_list=()
if [ -n "$database" ]; then
    command -v openroad > /dev/null || stop "openroad not found"
    cat > "$work/write_netlist.tcl" <<'EOF'
read_db $::env(NETLIST_DB)
set block [ord::get_db_block]

# Leave out the physical-only cells
set physical [dict create]
foreach inst [$block getInsts] {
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
set total 0
dict for {name count} $physical {
  incr total $count
}
if {$::env(NETLIST_FILE) != ""} {
  write_verilog -remove_cells [dict keys $physical] $::env(NETLIST_FILE)
  puts "netlist: $total physical-only cells left out ([llength [dict keys $physical]] masters: [lsort [dict keys $physical]])"
}

# Find the region of u_msaa
set domain_region ""
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      if {[regexp {^u_msaa[./]} [$inst getName]]} {
        set domain_region $region
      }
    }
  }
}
if {$domain_region == ""} {
  puts "netlist: FAIL no region holds the cells of u_msaa"
  exit 1
}

# List the cells that stand in the region
set handle [open $::env(DOMAIN_FILE) w]
set inside 0
set unplaced 0
set unconnected 0
set wrong_supply 0
foreach inst [$block getInsts] {
  if {[dict exists $physical [[$inst getMaster] getName]]} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set in_region 0
  foreach boundary [$domain_region getBoundaries] {
    if {$x > [$boundary xMin] && $x < [$boundary xMax] && $y > [$boundary yMin] && $y < [$boundary yMax]} {
      set in_region 1
    }
  }
  if {$in_region} {
    puts $handle "[$inst getName] [[$inst getMaster] getName]"
    incr inside
  }
  set supply [expr {$in_region ? "VDD_MSAA" : "VDD"}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getSigType] != "POWER"} {
      continue
    }
    if {$net == "NULL"} {
      incr unconnected
    } elseif {[$net getName] != $supply} {
      incr wrong_supply
    }
  }
}
close $handle
if {$unplaced > 0} {
  puts "netlist: FAIL $unplaced cells are not placed, so their domain is not known"
  exit 1
}
puts "netlist: $inside cells in region [$domain_region getName]"
puts "netlist: $unconnected power pins unconnected and $wrong_supply on another supply than the rail of their place"
EOF
    written=$netlist
    if [ "$database" != "$design" ]; then
        written=""
    fi
    echo "domain_off_sim: reading the region cells of $database"
    NETLIST_DB=$database NETLIST_FILE=$written DOMAIN_FILE=$work/region_cells.txt timeout 900 \
        openroad -no_init -no_splash -threads 1 -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1
    status=$?
    grep '^netlist: ' "$work/write_netlist.log" | sed 's/^netlist:/domain_off_sim:/'
    if [ $status -ne 0 ] || [ ! -s "$netlist" ] || [ ! -s "$work/region_cells.txt" ] \
            || grep -q '^netlist: FAIL' "$work/write_netlist.log"; then
        grep -E "ERROR|Error" "$work/write_netlist.log" | head -n 3
        stop "netlist or region cells not written, see $work/write_netlist.log"
    fi
    domain_list=(--domain-cells "$work/domain_cells.txt")
else
    echo "domain_off_sim: no database, so the domain is the hierarchy under u_msaa"
fi

# Copy the cell models for each threshold voltage
# The kit ships RVT models only. LVT and SLVT cells have the same function, so
# their models are the RVT ones renamed.
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell
library=(-l "$stdcell/empty.v")
models=("$stdcell/empty.v")
for model in "$stdcell"/asap7sc7p5t_*.v; do
    name=$(basename "$model" .v)
    for flavor in R L SL; do
        sed -E -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" \
            -e 's/^(\s*buf) (\(QN?, int_fwire_IQN?\);)/\1 #0.05 \2/' \
            "$model" > "$work/cells/${name}_$flavor.v"
        library+=(-l "$work/cells/${name}_$flavor.v")
    done
    models+=("$model")
done
models+=(memory/*.v)

# Check the flop output delay
# The kit's flops switch in zero time. Behind a clock tree of zero-delay
# buffers, a flop whose clock arrives a few simulation steps late could sample
# a neighbor that has already switched, so every flop and latch output is
# delayed by 50 ps, well inside a gclk phase.
delayed=$(cat "$work/cells"/*_R.v | grep -c 'buf #0.05 (Q')
if [ "$delayed" -lt 20 ]; then
    stop "only $delayed flop outputs delayed in the kit's models, the model text has changed"
fi
echo "domain_off_sim: $delayed flop and latch models with a 50 ps output delay"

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
        read_slang -D SYNTHESIS --compat=vcs --ignore-assertions --top tbu $(ls "$source_rtl"/*.sv | tr '\n' ' ')"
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
if [ -f "$work/region_cells.txt" ]; then
    awk '$2 ~ /^TIE(HI|LO)x1_ASAP7_75t_/ { print $1 "_cell"; next } { print $1 }' "$work/region_cells.txt" \
        > "$work/domain_cells.txt"
fi

# Build and run one netlist, 0 on pass, 1 on fail, 2 when it cannot run
run_case() {
    local name=$1 design=$2
    local case_dir=$work/$name
    local log=$case_dir/simulation.log
    local crossings=()
    mkdir -p "$case_dir"
    if [ ${#domain_list[@]} -gt 0 ]; then
        crossings=(--crossings "$case_dir/crossings.txt")
    fi
    echo "domain_off_sim: $name: generating probes for $design"
    if ! timeout 900 python3 tests/domain_off/probes.py --netlist "$design" --reset-values "$work/reset_values.json" \
            --output "$case_dir/probes.svh" --names "$case_dir/flops.txt" "${domain_list[@]}" "${crossings[@]}" \
            "${models[@]}" > "$case_dir/probes.log" 2>&1; then
        echo "domain_off_sim: $name: probe generation failed, see $case_dir/probes.log"
        tail -n 5 "$case_dir/probes.log"
        return 2
    fi
    sed "s/^/domain_off_sim: $name: /" "$case_dir/probes.log"
    echo "domain_off_sim: $name: compiling"
    if ! timeout 900 iverilog -g2012 -I "$case_dir" -o "$case_dir/simulation.vvp" -s domain_off_tb tests/domain_off/domain_off_tb.sv \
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

# Check that the domain leaves only through the clamps
# A synthesized netlist keeps the clamps of the RTL at the edge of u_msaa and
# joins its nets through module ports, so the nets are traced only in the
# flat netlist of a database.
if [ ${#domain_list[@]} -eq 0 ]; then
    echo "domain_off_sim: domain crossings not traced, the design is a netlist without a database"
elif [ ! -f "$work/netlist/crossings.txt" ]; then
    echo "FAIL domain outputs pass through clamps: no crossing list in $work/netlist"
    failed=$((failed + 1))
elif [ -s "$work/netlist/crossings.txt" ]; then
    head -n 8 "$work/netlist/crossings.txt" | sed 's/^/domain_off_sim: /'
    echo "FAIL domain outputs pass through clamps: $(wc -l < "$work/netlist/crossings.txt") always-on inputs bypass them, see $work/netlist/crossings.txt"
    failed=$((failed + 1))
else
    echo "PASS domain outputs pass through clamps"
    passed=$((passed + 1))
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
