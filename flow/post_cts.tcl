# Afton-TBU clock tree completion and repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Walk a clock net down through the tree's buffers and inverters
# Clock gates end the walk, so a leaf found here is clocked like the net
# itself. The result lists each buffer with a flag that says whether it
# drives register clock pins.
proc clock_tree_buffers { net } {
  set found {}
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        if { ![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]] } {
          continue
        }
        set output [$inst getFirstOutput]
        if { $output == "NULL" || [$output getNet] == "NULL" } {
          lappend found [list $inst 0]
          continue
        }
        set leaf 0
        foreach load [[$output getNet] getITerms] {
          if { [regexp {^(DFF|SDF|ICG)} [[[$load getInst] getMaster] getName]] } {
            set leaf 1
          }
        }
        lappend found [list $inst $leaf]
        lappend next [$output getNet]
      }
    }
    set nets $next
  }
  return $found
}

# Hang the SRAM clock pins on the register tree
# Each macro takes the leaf buffer of its own clock that lies nearest to its
# clock pin, so that it is clocked with the registers that feed it.
foreach entry $::sram_clock_pins {
  lassign $entry inst_name net_name
  set inst [$block findInst $inst_name]
  set net [$block findNet $net_name]
  set iterm [$inst findITerm clk]
  set pin_box [$iterm getBBox]
  set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
  set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
  set best ""
  set best_distance 0
  foreach entry [clock_tree_buffers $net] {
    lassign $entry buffer leaf
    if { !$leaf } {
      continue
    }
    lassign [$buffer getLocation] x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $best == "" || $distance < $best_distance } {
      set best $buffer
      set best_distance $distance
    }
  }
  if { $best == "" } {
    error "clock tree: no leaf buffer on $net_name for $inst_name"
  }
  set leaf_net [[$best getFirstOutput] getNet]
  $iterm connect $leaf_net
  puts [format "clock tree: %s clk on %s, %.1f um from its driver" \
    $inst_name [$leaf_net getName] [expr { double($best_distance) / $dbu }]]
}

# Make the region again and keep the switched domain's tree inside it
# Every buffer below u_gate_msaa joins the region's group, so that it is
# placed in the region and supplied from VDD_MSAA. The gate itself stays in
# the always-on domain beside the root.
set region [odb::dbRegion_create $block MSAA]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region {*}$::msaa_region_box
set group [odb::dbGroup_create $region MSAA]
foreach inst $::msaa_members {
  $group addInst $inst
}
set msaa_gate [$block findInst u_gate_msaa.u_cell]
set msaa_root [[$msaa_gate findITerm GCLK] getNet]
set joined 0
foreach entry [clock_tree_buffers $msaa_root] {
  set buffer [lindex $entry 0]
  if { [$buffer getGroup] != $group } {
    $group addInst $buffer
    incr joined
  }
}
puts "clock tree: $joined buffers of the switched domain's tree joined group MSAA"

# Add the dummy loads of the region's fine clock gates
set joined 0
foreach inst [$block getInsts] {
  if { [$inst getGroup] == "NULL" && [string match clkload* [$inst getName]] } {
    set driver NULL
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        set driver [[$iterm getNet] getFirstOutput]
      }
    }
    if { $driver != "NULL" && [[$driver getInst] getGroup] == $group } {
      $group addInst $inst
      incr joined
    }
  }
}
puts "clock tree: $joined dummy loads joined group MSAA"
source $::env(TBU_HOME)/flow/region_cells.tcl
source $::env(TBU_HOME)/flow/region_chains.tcl
source $::env(TBU_HOME)/flow/legalize.tcl
estimate_parasitics -placement

# Report the tree before repair
report_clock_skew -setup
report_clock_skew -hold
report_clock_min_period

# Read the constraints again with the built tree
# Port delays now count from the mean register clock arrival, and the scan
# ports find their chain's clock through the stitched chains.
set ::clock_tree_built 1
source $::env(TBU_SDC)

# Free the test controls
# Shift paths then get hold repair in the same pass as the functional paths.
# Sign-off times each mode with its own case analysis.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]

# Buffer the test controls
# They were constants until now, so scan_en still drives all 7,800 scan
# flops from its pin.
estimate_parasitics -placement
repair_design_helper

# Repair setup at the slow corner and hold at the fast one
estimate_parasitics -placement
repair_timing_helper
source $::env(TBU_HOME)/flow/region_cells.tcl
source $::env(TBU_HOME)/flow/region_chains.tcl
source $::env(TBU_HOME)/flow/legalize.tcl
check_placement -verbose
estimate_parasitics -placement

# Connect the supplies of the new cells
source $::env(TBU_HOME)/flow/supply_connect.tcl

# Report the repaired timing
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
