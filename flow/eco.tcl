# Afton-TBU timing ECO on the routed block

# The ECO changes only the threshold voltage of cells, as flow/eco_swaps.tcl
# chose them. ASAP7 draws the LVT, RVT and SLVT flavors of a cell with the
# same outline and pins, so every routed wire stays valid. Repairs that add
# cells follow in flow/eco_repair.tcl.

source $::env(SCRIPTS_DIR)/load.tcl
set base_results [file normalize $::env(RESULTS_DIR)/../base]
load_design ../base/6_1_fill.odb ../base/6_1_fill.sdc

# Open the tied-on gates for timing
source $::env(TBU_HOME)/flow/tied_gates.tcl
tied_gates open
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Read the extracted parasitics at both corners
foreach corner {slow fast} {
  read_spef -corner $corner $base_results/6_final.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns

# Apply the chosen swaps
# Each swap must keep the cell's outline and pins, so that its wires stay.
proc pin_shapes { master } {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}
global_route -start_incremental
set db [ord::get_db]
set swaps [open $::env(RESULTS_DIR)/eco_swaps.txt]
set swapped 0
while { [gets $swaps line] >= 0 } {
  if { [llength $line] != 3 } {
    error "eco: unparsed swap '$line'"
  }
  lassign $line name from to
  set inst [$block findInst $name]
  set master [$db findMaster $to]
  if { $inst == "NULL" || $master == "NULL" || [[$inst getMaster] getName] != $from } {
    error "eco: swap '$line' does not match the routed block"
  }
  set before [$inst getMaster]
  if { [$before getWidth] != [$master getWidth] || [$before getHeight] != [$master getHeight]
    || [pin_shapes $before] != [pin_shapes $master] } {
    error "eco: $name from $from to $to changes the outline or the pins"
  }
  $inst swapMaster $master
  incr swapped
}
close $swaps
puts "eco: $swapped cells swapped to another threshold voltage"

# Check that every net keeps its wires
set unrouted 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
    && [$net getWire] == "NULL" } {
    incr unrouted
  }
}
if { $unrouted > 0 } {
  error "eco: $unrouted nets lost their wires"
}

# Give nets that share an instance's name a name of their own
# insert_buffer numbers a buffer and its output net alike, and a netlist
# cannot declare one name twice.
set instance_names [dict create]
foreach inst [$block getInsts] {
  dict set instance_names [$inst getName] 1
}
set renamed 0
foreach net [$block getNets] {
  if { [dict exists $instance_names [$net getName]] } {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "eco: $renamed nets renamed apart from instances"

# Report the timing after the swap
report_worst_slack -max
report_worst_slack -min
report_tns

# Write the block
tied_gates tie
orfs_write_db $::env(RESULTS_DIR)/5_2_eco_swapped.odb
file copy -force $base_results/6_1_fill.sdc $::env(RESULTS_DIR)/5_2_eco_swapped.sdc
