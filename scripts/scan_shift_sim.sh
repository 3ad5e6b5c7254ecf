#!/usr/bin/env bash
# Scan shift simulation

set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
output=$root/build/scan/sim

# Stop with a failure that still gives the count
give_up() {
    echo "FAIL scan shift: $1"
    echo "0 passed, 1 failed"
    exit 1
}

# Read the arguments: [-o FOLDER] [DATABASE_OR_NETLIST [CHAIN_REPORT]]
if [ "${1:-}" = "-o" ]; then
    [ $# -ge 2 ] || give_up "-o needs a folder"
    output=$2
    shift 2
fi
database=${1:-}
chain_report=${2:-}

# Find the database and its chain report
# Without a database the flow variant's latest of 6_final.odb, 4_cts.odb and
# 3_place.odb is taken, and the chain report comes from the matching reports
# folder.
if [ -z "$database" ]; then
    results=$root/build/flow/results/asap7/tbu/${FLOW_VARIANT:-base}
    for stage in 6_final 4_cts 3_place; do
        if [ -f "$results/$stage.odb" ]; then
            database=$results/$stage.odb
            break
        fi
    done
    [ -n "$database" ] || give_up "no 6_final.odb or 3_place.odb in $results"
fi
[ -f "$database" ] || give_up "$database not found"
database=$(cd "$(dirname "$database")" && pwd)/$(basename "$database")
if [ -z "$chain_report" ]; then
    chain_report=$(dirname "${database/\/results\//\/reports\/}")/scan_chains.rpt
fi
[ -f "$chain_report" ] || give_up "chain report $chain_report not found"

# Check the tools
for tool in iverilog vvp python3; do
    command -v "$tool" > /dev/null || give_up "$tool not found"
done
cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
[ -d "$cells" ] || give_up "platform cell models not found under \$FLOW_HOME"

mkdir -p "$output" || give_up "cannot make $output"
for name in shift broken_chain; do
    rm -f "$output/$name.f" "$output/$name.vvp" "$output/$name.log" "$output/$name.compile.log"
done
rm -f "$output"/{netlist.v,netlist_rvt.v,broken_chain.v,chains.mem,write_netlist.tcl,write_netlist.log}
echo "scan shift: database $database"
echo "scan shift: chain report $chain_report"

# Write the netlist from the database
# Taps, fill, decaps and antenna diodes have no logic function, so they are
# left out and counted. Every other cell must find a model below.
case $database in
    *.odb)
        command -v openroad > /dev/null || give_up "openroad not found"
        echo "scan shift: writing the netlist"
        cat > "$output/write_netlist.tcl" <<'EOF'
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
        if ! NETLIST_DB=$database NETLIST_FILE=$output/netlist.v timeout 900 openroad -no_init -no_splash -threads 1 \
                -exit "$output/write_netlist.tcl" > "$output/write_netlist.log" 2>&1 || [ ! -s "$output/netlist.v" ]; then
            grep -E "ERROR|Error" "$output/write_netlist.log" | head -n 3
            give_up "netlist not written, see $output/write_netlist.log"
        fi
        grep '^netlist: ' "$output/write_netlist.log" | sed 's/^netlist:/scan shift:/'
        ;;
    *.v)
        cp "$database" "$output/netlist.v"
        ;;
    *)
        give_up "$database is neither a database nor a netlist"
        ;;
esac

# Map every Vt flavor to the kit's RVT models
# The kit ships Verilog for RVT only, and the flavors share their function.
sed -E 's/\b([A-Za-z0-9]+_ASAP7_75t)_(L|SL)\b/\1_R/g' "$output/netlist.v" > "$output/netlist_rvt.v"

# Read the chain table
# Every line but the heading must be a chain, numbered from 0 in order.
if ! awk -v table="$output/chains.mem" '
    NR == 1 {
        if ($1 != "chain" || $4 != "branch" || $5 != "length" || $6 != "scan_out") {
            print "unexpected heading: " $0
            bad = 1
            exit 1
        }
        next
    }
    NF == 0 { next }
    {
        if (NF != 8 || $1 !~ /^[0-9]+$/ || $1 != count || $5 !~ /^[0-9]+$/ || $5 == 0 \
                || ($6 != "inverted" && $6 != "true")) {
            print "unparsed line " NR ": " $0
            bad = 1
            exit 1
        }
        printf "%x %x\n", $5, ($6 == "inverted") > table
        count++
    }
    END {
        if (bad) {
            exit 1
        }
        if (count != 16) {
            print "found " count " chains, expected 16"
            exit 1
        }
    }' "$chain_report"; then
    give_up "chain report $chain_report is not a table of 16 chains"
fi
echo "scan shift: $(wc -l < "$output/chains.mem") chains in the table"

# Compile and shift one netlist, 0 when it ran and 2 when it cannot run
# The project's models replace the kit's sequential cells, and the kit's
# combinational models are used as they are.
shift_case() {
    local name=$1 netlist=$2
    echo "scan shift: $name: compiling"
    cat > "$output/$name.f" <<EOF
+timescale+1ns/1ps
$root/tests/scan/scan_shift_tb.sv
$root/tests/scan/scan_cells.v
$cells/asap7sc7p5t_AO_RVT_TT_201020.v
$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v
$cells/asap7sc7p5t_OA_RVT_TT_201020.v
$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
$cells/empty.v
$root/memory/fakeram_256x64.v
$root/memory/fakeram7_256x32.v
$root/memory/fakeram7_128x64.v
$netlist
EOF
    if ! timeout 900 iverilog -g2012 -s scan_shift_tb -o "$output/$name.vvp" -c "$output/$name.f" \
            > "$output/$name.compile.log" 2>&1; then
        tail -n 5 "$output/$name.compile.log"
        echo "scan shift: $name: compile failed, see $output/$name.compile.log"
        return 2
    fi
    echo "scan shift: $name: shifting"
    timeout 1800 vvp -n "$output/$name.vvp" +chains="$output/chains.mem" > "$output/$name.log" 2>&1
    local status=$?
    if [ "$status" -ne 0 ] || ! grep -q '^SCAN DONE' "$output/$name.log"; then
        echo "scan shift: $name: simulation did not finish (exit $status), see $output/$name.log"
        return 2
    fi
    local results
    results=$(grep -cE '^(PASS|FAIL)' "$output/$name.log")
    if [ "$results" -ne 17 ]; then
        echo "scan shift: $name: expected 17 results, found $results in $output/$name.log"
        return 2
    fi
}

# Shift every chain at once
shift_case shift "$output/netlist_rvt.v" || give_up "the netlist could not be shifted"
grep -E '^(PASS|FAIL|msaa_power_request|chain [0-9]+ cycle)' "$output/shift.log"
passed=$(grep -c '^PASS' "$output/shift.log")
failed=$(grep -c '^FAIL' "$output/shift.log")

# Catch a broken chain
# A copy ties the scan input of the first flop of chain 0 low, so that chain
# must fail and every other chain must still pass.
first_flop=$(awk 'NR == 2 { print $7 }' "$chain_report")
if ! python3 - "$output/netlist_rvt.v" "$output/broken_chain.v" "$first_flop" <<'EOF'
import re
import sys

with open(sys.argv[1]) as handle:
    text = handle.read()
name = re.sub(r"\\(.)", r"\1", sys.argv[3])
flop = re.compile(r"(\n\s*\S+\s+\\?" + re.escape(name) + r"\s+\([^;]*?\.SI\()([^()]*)(\))")
matches = list(flop.finditer(text))
if len(matches) != 1:
    sys.exit(f"found {len(matches)} scan flops {name}, expected one")
match = matches[0]
text = text[:match.start()] + match.group(1) + "1'b0" + match.group(3) + text[match.end():]
with open(sys.argv[2], "w") as handle:
    handle.write(text)
EOF
then
    echo "FAIL broken chain: could not tie the scan input of $first_flop"
    failed=$((failed + 1))
else
    echo "scan shift: broken chain: SI of $first_flop tied low in $output/broken_chain.v"
    shift_case broken_chain "$output/broken_chain.v"
    status=$?
    wrong=$(cat "$output/broken_chain.log" 2> /dev/null | grep -c '^FAIL')
    if [ $status -eq 0 ] && [ "$wrong" -eq 1 ] && grep -q '^FAIL chain 0:' "$output/broken_chain.log"; then
        echo "PASS broken chain is caught"
        passed=$((passed + 1))
    else
        echo "FAIL broken chain is not caught ($wrong failures), see $output/broken_chain.log"
        failed=$((failed + 1))
    fi
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
