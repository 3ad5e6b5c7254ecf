# Afton-TBU routed repair of slew and hold

# This stage follows the threshold-voltage swaps (flow/eco.tcl) and the move
# of far clock sinks (flow/eco_clock_sinks.tcl). It repairs what they cannot: slew and capacitance misses and hold at the fast
# corner, with the extracted parasitics of the routed block. When nothing is
# missed it writes the swapped block unchanged, so the stage costs one timing
# update.

source $::env(SCRIPTS_DIR)/load.tcl
set base_results [file normalize $::env(RESULTS_DIR)/../base]
load_design 5_3_eco_clock_sinks.odb 5_3_eco_clock_sinks.sdc

# Open the tied-on gates for timing
source $::env(TBU_HOME)/flow/tied_gates.tcl
tied_gates open
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set hold_margin [expr { [info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : $::env(HOLD_SLACK_MARGIN) }]

# Read the extracted parasitics at both corners
foreach corner {slow fast} {
  read_spef -corner $corner $base_results/6_final.spef
}

# Count the misses
proc report_misses { when } {
  set hold [sta::worst_slack_cmd min]
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  puts [format "eco repair: %s: worst hold %.1f ps, %d slew and %d capacitance misses" \
    $when [expr { $hold * 1e12 }] $slew $capacitance]
  return [list $hold $slew $capacitance]
}
report_worst_slack -max
report_tns
lassign [report_misses "before repair"] hold slew capacitance

# Write the block unchanged when nothing is missed
if { $hold * 1e12 >= $hold_margin && $slew == 0 && $capacitance == 0 } {
  puts "eco repair: nothing to repair, the swapped block is kept"
  tied_gates tie
  orfs_write_db $::env(RESULTS_DIR)/5_6_eco_repaired.odb
  file copy -force $::env(RESULTS_DIR)/5_3_eco_clock_sinks.sdc $::env(RESULTS_DIR)/5_6_eco_repaired.sdc
  exit
}

# Record the cells before the repair
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getMaster] [$inst getLocation]]
}

# Repair slew and capacitance, then hold
# The global router must be in its incremental mode, or its database callback
# crashes on the first change. The HB delay cells serve hold, as in the flow.
global_route -start_incremental
repair_design_helper
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin $hold_margin -verbose
report_misses "after repair, before routing"

# Legalize only the new and resized cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [lindex [dict get $before $name] 0] == [$inst getMaster]
    && [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
source $::env(TBU_HOME)/flow/region_cells.tcl
source $::env(TBU_HOME)/flow/region_chains.tcl
source $::env(TBU_HOME)/flow/legalize.tcl
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Unroute the nets of every new, resized or moved cell
set changed 0
set unrouted [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [dict get $before $name] == [list [$inst getMaster] [$inst getLocation]] } {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    dict set unrouted [$net getName] 1
  }
}
puts "eco repair: $changed cells new, resized or moved, [dict size $unrouted] nets unrouted"

# Tie the tied-on gates again for routing
tied_gates tie

# Unroute the nets cut over their own pins
source $::env(TBU_HOME)/flow/eco_pin_cuts.tcl

# Route the changed nets
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_repair.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_repair_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze_eco_repair.log -verbose 1
source $::env(TBU_HOME)/flow/supply_connect.tcl

# Check the routing
set open 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
    && [$net getWire] == "NULL" } {
    incr open
  }
}
if { $open > 0 } {
  error "eco repair: $open nets have no wires after routing"
}

# Write the block
tied_gates tie
orfs_write_db $::env(RESULTS_DIR)/5_6_eco_repaired.odb
file copy -force $::env(RESULTS_DIR)/5_3_eco_clock_sinks.sdc $::env(RESULTS_DIR)/5_6_eco_repaired.sdc
