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
# Without a database the flow variant's 6_final.odb is taken, or else its
# 3_place.odb, and the chain report comes from the matching reports folder.
if [ -z "$database" ]; then
    results=$root/build/flow/results/asap7/tbu/${FLOW_VARIANT:-base}
    for stage in 6_final 3_place; do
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
for tool in iverilog vvp; do
    command -v "$tool" > /dev/null || give_up "$tool not found"
done
cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
[ -d "$cells" ] || give_up "platform cell models not found under \$FLOW_HOME"

mkdir -p "$output" || give_up "cannot make $output"
rm -f "$output"/{netlist.v,netlist_rvt.v,chains.mem,sources.f,scan_shift.vvp,compile.log,shift.log}
echo "scan shift: database $database"
echo "scan shift: chain report $chain_report"

# Write the netlist from the database
case $database in
    *.odb)
        command -v openroad > /dev/null || give_up "openroad not found"
        echo "scan shift: writing the netlist"
        printf 'read_db %s\nwrite_verilog %s\n' "$database" "$output/netlist.v" > "$output/write_netlist.tcl"
        if ! timeout 600 openroad -no_init -no_splash -threads 1 -exit "$output/write_netlist.tcl" \
                > "$output/write_netlist.log" 2>&1 || [ ! -s "$output/netlist.v" ]; then
            give_up "netlist not written, see $output/write_netlist.log"
        fi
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
        if ($1 != "chain" || $4 != "length" || $5 != "scan_out") {
            print "unexpected heading: " $0
            bad = 1
            exit 1
        }
        next
    }
    NF == 0 { next }
    {
        if (NF != 7 || $1 !~ /^[0-9]+$/ || $1 != count || $4 !~ /^[0-9]+$/ || $4 == 0 \
                || ($5 != "inverted" && $5 != "true")) {
            print "unparsed line " NR ": " $0
            bad = 1
            exit 1
        }
        printf "%x %x\n", $4, ($5 == "inverted") > table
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

# Compile the netlist with the cell models
# The project's models replace the kit's sequential cells, and the kit's
# combinational models are used as they are.
echo "scan shift: compiling"
cat > "$output/sources.f" <<EOF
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
$output/netlist_rvt.v
EOF
if ! timeout 600 iverilog -g2012 -s scan_shift_tb -o "$output/scan_shift.vvp" -c "$output/sources.f" \
        > "$output/compile.log" 2>&1; then
    tail -n 5 "$output/compile.log"
    give_up "compile failed, see $output/compile.log"
fi

# Shift every chain at once
echo "scan shift: shifting"
timeout 1800 vvp -n "$output/scan_shift.vvp" +chains="$output/chains.mem" 2>&1 | tee "$output/shift.log"
status=${PIPESTATUS[0]}
if [ "$status" -ne 0 ] || ! grep -q '^SCAN DONE' "$output/shift.log"; then
    give_up "simulation did not finish (exit $status), see $output/shift.log"
fi

# Count the results
passed=$(grep -c '^PASS' "$output/shift.log")
failed=$(grep -c '^FAIL' "$output/shift.log")
if [ $((passed + failed)) -ne 17 ]; then
    give_up "expected 17 results, found $((passed + failed)) in $output/shift.log"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
