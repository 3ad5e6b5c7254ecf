#!/usr/bin/env bash
# UPF read check

set -euo pipefail

upf_file=$(realpath "${1:-$(dirname "$0")/../upf/tbu.upf}")
cd "$(dirname "$0")/.."
out=build/constraints/upf
mkdir -p "$out"
library=$FLOW_HOME/platforms/asap7/lib/NLDM

# Synthesize with the hierarchy kept
# u_msaa and the clamps must stay whole instances, because the UPF names their pins.
echo "check_upf: synthesizing rtl/*.sv into $out/tbu.v"
cell_libraries=""
for file in "$library"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_*.lib.gz "$library"/asap7sc7p5t_SEQ_RVT_TT_*.lib \
            "$library"/fakeram_256x64.lib "$library"/fakeram7_256x32.lib "$library"/fakeram7_128x64.lib; do
    cell_libraries="$cell_libraries -liberty $file"
done
flop_library=$(ls "$library"/asap7sc7p5t_SEQ_RVT_TT_*.lib)

yosys -q -l "$out/synth.log" -p "
    read_liberty -lib -ignore_miss_dir -setattr blackbox ${cell_libraries//-liberty /}
    read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top tbu $(ls rtl/*.sv | tr '\n' ' ')
    hierarchy -check -top tbu
    synth -top tbu
    dfflibmap -liberty $flop_library -dont_use DFFHQx4_ASAP7_75t_R
    abc $cell_libraries
    opt_clean -purge
    write_verilog -noattr $out/tbu.v
"

# Read the UPF in OpenROAD and compare it with the netlist
echo "check_upf: reading $upf_file"
status=0
UPF_NETLIST=$out/tbu.v UPF_FILE=$upf_file \
    openroad -no_init -no_splash -threads 4 -exit scripts/check_upf.tcl > "$out/check.log" 2>&1 || status=$?
grep -v -e 'ORD-2011' -e 'ODB-0227' "$out/check.log"

# Count OpenROAD's own complaints as failures
if grep -q -e '^\[WARNING UPF' -e '^\[ERROR' -e '^Error' "$out/check.log"; then
    echo "check_upf: FAIL, OpenROAD reported errors or UPF warnings"
    exit 1
fi
if [ "$status" -ne 0 ] || ! grep -q '^check_upf: PASS' "$out/check.log"; then
    echo "check_upf: FAIL"
    exit 1
fi
