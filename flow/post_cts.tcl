# Afton-TBU clock tree completion and repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the constraints again in place of the tap clocks
foreach clock $::tap_clocks {
  delete_clock [get_clocks $clock]
}
set ::clock_tree_built 1
source $::env(TBU_SDC)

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
  # Drive the macro from a copy of that leaf buffer, fed from the same
  # parent net and placed at the pin. Hung on the leaf itself, the macro's
  # clock pin raised the slew at the leaf's 20 registers to 79 ps at the
  # slow corner.
  set input NULL
  foreach leaf_pin [$best getITerms] {
    if { [$leaf_pin isInputSignal] && [$leaf_pin getNet] != "NULL" } {
      set input $leaf_pin
    }
  }
  set name "clkbuf_sram_[string map {/ _ . _} $inst_name]"
  set copy [odb::dbInst_create $block [$best getMaster] $name]
  set leaf_net [odb::dbNet_create $block "${name}_net"]
  $leaf_net setSigType CLOCK
  [$copy findITerm [[$input getMTerm] getName]] connect [$input getNet]
  [$copy getFirstOutput] connect $leaf_net
  $iterm connect $leaf_net
  $copy setLocation $pin_x $pin_y
  $copy setPlacementStatus PLACED
  if { [$best getGroup] != "NULL" } {
    [$best getGroup] addInst $copy
  }
  puts [format "clock tree: %s clk on %s, a copy of %s, %.1f um from that leaf" \
    $inst_name [$copy getName] [$best getName] [expr { double($best_distance) / $dbu }]]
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

# Give slow registers a copy of their clock driver
# The tree builder lets the last buffers of its H-trees drive registers
# directly, and in the first routed block 23 clock pins, whose registers lay
# 30 to 95 um from their driver, broke the clock slew limit at the typical
# corner. Each register whose clock slew is above 50 ps at the slow corner
# is taken, in groups by direction from its driver, and each group gets a
# copy of the driver at its median, fed from the same parent net, so that
# it keeps the depth of the tree. Copies for every register beyond 15 um,
# 256 of them, spread the gclk registers over 90 ps (run base of the second
# pass), so only the slow ones are moved.
set clock_slew_limit 50
proc median { values } {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr { [llength $sorted] / 2 }]]
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set slow_registers [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if { [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
       && [get_property $pin slew_max] > $clock_slew_limit } {
    dict set slow_registers [$inst getName] 1
  }
}
puts "clock tree: [dict size $slow_registers] registers with a clock slew above $clock_slew_limit ps"
set copies 0
set moved_registers 0
foreach inst [$block getInsts] {
  if { ![regexp {^(BUF|CKBUF)} [[$inst getMaster] getName]] || ![string match clk* [$inst getName]] } {
    continue
  }
  set output [$inst getFirstOutput]
  if { $output == "NULL" || [$output getNet] == "NULL" } {
    continue
  }
  set input NULL
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      set input $iterm
    }
  }
  if { $input == "NULL" } {
    continue
  }
  lassign [$inst getLocation] driver_x driver_y
  set far [dict create]
  foreach iterm [[$output getNet] getITerms] {
    set load [$iterm getInst]
    if { ![regexp {^(DFF|SDF)} [[$load getMaster] getName]] } {
      continue
    }
    if { ![dict exists $slow_registers [$load getName]] } {
      continue
    }
    lassign [$load getLocation] x y
    set side "[expr { $x < $driver_x ? {w} : {e} }][expr { $y < $driver_y ? {s} : {n} }]"
    dict lappend far $side [list $iterm $x $y]
  }
  dict for {side loads} $far {
    set name "[$inst getName]_$side"
    regsub -all {[\\/]} $name _ name
    set copy [odb::dbInst_create $block [$inst getMaster] $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$copy findITerm [[$input getMTerm] getName]] connect [$input getNet]
    [$copy getFirstOutput] connect $net
    foreach load $loads {
      [lindex $load 0] disconnect
      [lindex $load 0] connect $net
    }
    $copy setLocation [median [lmap load $loads { lindex $load 1 }]] \
      [median [lmap load $loads { lindex $load 2 }]]
    $copy setPlacementStatus PLACED
    if { [$inst getGroup] != "NULL" } {
      [$inst getGroup] addInst $copy
    }
    incr copies
    incr moved_registers [llength $loads]
  }
}
puts "clock tree: $copies driver copies take $moved_registers registers with a slow clock"

# Bring every region's registers to one mean delay
source $::env(TBU_HOME)/flow/clock_balance.tcl

# Order the chains by clock leaf
source $::env(TBU_HOME)/flow/scan_restitch.tcl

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

# Delay grst_n into the reset synchronizer
# In scan shift grst_n is a tester input timed against gclk, and in the first
# routed block it reached the synchronizer's asynchronous pins 55 ps (fast
# corner) to 76 ps (slow corner) inside their removal time. Two HB4 delay
# cells on that branch alone add about 80 ps at the fast corner. The core
# reset that grst_n drives in shift keeps its own branch, and in the
# functional modes grst_n is bounded as a crossing far above this delay.
set reset_pins {}
foreach inst [$block getInsts] {
  if { ![string match u_reset_sync.* [$inst getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [[$iterm getMTerm] getName] ni {SETN RESETN} } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver != "NULL" && ![string match TIE* [[[$driver getInst] getMaster] getName]] } {
      lappend reset_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if { [llength $reset_pins] != 2 } {
  error "post cts: found [llength $reset_pins] asynchronous pins of the reset synchronizer on grst_n, expected 2"
}
foreach index {0 1} {
  insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins [get_pins $reset_pins] \
    -buffer_name reset_delay -net_name reset_delay_net
}
puts "post cts: grst_n delayed into [join $reset_pins {, }]"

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

# Free the delay cells for hold repair
# The platform bars every cell named xp, the HB delay cells among them, so
# hold repair would string BUFx2 cells instead.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]

# Repair setup at the slow corner and hold at the fast one
estimate_parasitics -placement
repair_timing_helper
source $::env(TBU_HOME)/flow/hold_mend.tcl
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
