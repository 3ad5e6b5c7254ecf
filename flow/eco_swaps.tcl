# Afton-TBU choice of the ECO swaps

# The repair chooses the cells to swap, and flow/eco.tcl applies them to a
# fresh copy of the routed block. The repair drops the detailed wires of
# every net that it touches, so its own database is not kept.

source $::env(SCRIPTS_DIR)/load.tcl
set base_results [file normalize $::env(RESULTS_DIR)/../base]
load_design ../base/6_1_fill.odb ../base/6_1_fill.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Read the extracted parasitics at both corners
foreach corner {slow fast} {
  read_spef -corner $corner $base_results/6_final.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns

# Record the masters before the swap
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [$inst getMaster]
}

# Swap threshold voltages on the failing setup paths
# The global router must be in its incremental mode, or its database callback
# crashes on the first swap.
global_route -start_incremental
repair_timing -setup -sequence vt_swap -setup_margin 10 -repair_tns 100 \
  -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal \
  -skip_size_down -skip_last_gasp -verbose
if { [llength [$block getInsts]] != [dict size $masters_before] } {
  error "eco: the repair added or removed cells"
}
report_worst_slack -max
report_worst_slack -min
report_tns

# Write the swaps
set swaps [open $::env(RESULTS_DIR)/eco_swaps.txt w]
set count 0
foreach inst [$block getInsts] {
  if { [$inst getMaster] != [dict get $masters_before [$inst getName]] } {
    puts $swaps [list [$inst getName] [[dict get $masters_before [$inst getName]] getName] [[$inst getMaster] getName]]
    incr count
  }
}
close $swaps
puts "eco: $count swaps written to $::env(RESULTS_DIR)/eco_swaps.txt"
