# Afton-TBU clock sinks far from their leaf

# The tree can leave a register on a leaf buffer far from the rest of the
# leaf's sinks, and the long wire then breaks the clock slew limit. This stage
# moves every clock sink that lies more than ECO_CLOCK_SINK_UM from its leaf
# driver onto the nearest leaf of the same root with the same polarity, and
# routes the two nets again. A block without such a sink is written unchanged.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_eco_swapped.odb 5_2_eco_swapped.sdc

set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set limit_um [expr { [info exists ::env(ECO_CLOCK_SINK_UM)] ? $::env(ECO_CLOCK_SINK_UM) : 80 }]

# Find the driver of a net
proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# Walk up through buffers and inverters to the root net
# Returns the root net's name and the number of inverters passed, modulo 2.
proc tree_root { net } {
  set inverted 0
  while { 1 } {
    set driver [net_driver $net]
    if { $driver == "NULL" || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]] } {
      return [list [$net getName] $inverted]
    }
    if { [regexp {^(INV|CKINV)} [[$driver getMaster] getName]] } {
      set inverted [expr { 1 - $inverted }]
    }
    set input "NULL"
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        set input [$iterm getNet]
      }
    }
    if { $input == "NULL" } {
      return [list [$net getName] $inverted]
    }
    set net $input
  }
}

proc distance_um { inst_a inst_b } {
  lassign [$inst_a getLocation] xa ya
  lassign [$inst_b getLocation] xb yb
  return [expr { (abs($xa - $xb) + abs($ya - $yb)) / double($::dbu) }]
}

# Collect the leaves
# A leaf is a net driven by a buffer or an inverter that reaches a register's
# clock pin.
set leaves [dict create]
set far {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if { $clock == "NULL" || [$clock getNet] == "NULL" } {
    continue
  }
  set net [$clock getNet]
  set driver [net_driver $net]
  if { $driver == "NULL" || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]] } {
    continue
  }
  if { ![dict exists $leaves [$net getName]] } {
    dict set leaves [$net getName] [list $net $driver [tree_root $net]]
  }
  set distance [distance_um $inst $driver]
  if { $distance > $limit_um } {
    lappend far [list $inst $net $driver $distance]
  }
}
puts "eco clock sinks: [dict size $leaves] leaves, [llength $far] sinks more than $limit_um um from their driver"

# Write the block unchanged when no sink is far
if { [llength $far] == 0 } {
  puts "eco clock sinks: nothing to move, the block is kept"
  orfs_write_db $::env(RESULTS_DIR)/5_3_eco_clock_sinks.odb
  file copy -force $::env(RESULTS_DIR)/5_2_eco_swapped.sdc $::env(RESULTS_DIR)/5_3_eco_clock_sinks.sdc
  exit
}

# Move each far sink to the nearest leaf of its root
# The global router must be in its incremental mode before the first change.
global_route -start_incremental
set changed [dict create]
foreach entry $far {
  lassign $entry inst net driver distance
  set root [lindex [dict get $leaves [$net getName]] 2]
  set best "NULL"
  set best_um 0
  dict for {name leaf} $leaves {
    lassign $leaf candidate candidate_driver candidate_root
    if { $name == [$net getName] || $candidate_root != $root } {
      continue
    }
    set candidate_um [distance_um $inst $candidate_driver]
    if { $best == "NULL" || $candidate_um < $best_um } {
      set best $candidate
      set best_um $candidate_um
    }
  }
  if { $best == "NULL" || $best_um > $limit_um } {
    error "eco clock sinks: no leaf of root [lindex $root 0] within $limit_um um of [$inst getName]"
  }
  set clock [$inst findITerm CLK]
  $clock disconnect
  $clock connect $best
  dict set changed [$net getName] $net
  dict set changed [$best getName] $best
  puts [format "eco clock sinks: %s moved from %s (%.1f um) to %s (%.1f um), root %s" \
    [$inst getName] [$net getName] $distance [$best getName] $best_um [lindex $root 0]]
}

# Unroute and route the changed nets
dict for {name net} $changed {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco clock sinks: [dict size $changed] nets unrouted"
source $::env(TBU_HOME)/flow/eco_pin_cuts.tcl
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_clock_sinks.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_clock_sinks_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze_eco_clock_sinks.log -verbose 1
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
  error "eco clock sinks: $open nets have no wires after routing"
}

# Write the block
orfs_write_db $::env(RESULTS_DIR)/5_3_eco_clock_sinks.odb
file copy -force $::env(RESULTS_DIR)/5_2_eco_swapped.sdc $::env(RESULTS_DIR)/5_3_eco_clock_sinks.sdc
