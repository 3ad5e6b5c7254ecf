# ECO 1 routing and timing

# Unroute every net whose pins changed
set unrouted 0
dict for {name value} $changed_nets {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    continue
  }
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
puts "eco1: [dict size $changed_nets] nets changed, $unrouted of them unrouted"

# Unroute the nets cut over their own pins
source $::env(TBU_HOME)/flow/eco_pin_cuts.tcl

# Route globally, then in detail at the router's own thread count
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco1.rpt
set_thread_count $::env(ECO1_ROUTE_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco1_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze_eco1.log -droute_end_iter 64 -verbose 1
set_thread_count $::env(NUM_CORES)

# Repair antennas
# Each repair adds diodes, which need their own detailed route.
for { set round 1 } { $round <= 3 } { incr round } {
  set violations [check_antennas -report_file $::env(REPORTS_DIR)/antenna_eco1_$round.log]
  puts "eco1: antenna check $round: $violations violations"
  if { $violations == 0 } {
    break
  }
  global_route -start_incremental
  repair_antennas -iterations 5
  global_route -end_incremental
  set_thread_count $::env(ECO1_ROUTE_CORES)
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco1_antenna_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze_eco1.log -droute_end_iter 64 -verbose 1
  set_thread_count $::env(NUM_CORES)
}
if { $violations > 0 } {
  error "eco1: $violations antenna violations left after three repairs"
}
source $::env(TBU_HOME)/flow/supply_connect.tcl

# Check the routing
set open 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
    && [$net getWire] == "NULL" } {
    puts "eco1: net [$net getName] has no wires"
    incr open
  }
}
if { $open > 0 } {
  error "eco1: $open nets have no wires after routing"
}

# Count the changes against the released block
proc count_changes {} {
  set now [dict create]
  foreach inst [$::block getInsts] {
    dict set now [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set added 0
  set moved 0
  set resized 0
  dict for {name entry} $now {
    if { ![dict exists $::release_cells $name] } {
      incr added
      continue
    }
    set before [dict get $::release_cells $name]
    if { [lindex $before 1] != [lindex $entry 1] } {
      puts "eco1: released cell $name moved"
      incr moved
    }
    if { [lindex $before 0] != [lindex $entry 0] } {
      incr resized
    }
  }
  set removed 0
  dict for {name entry} $::release_cells {
    if { ![dict exists $now $name] } {
      incr removed
    }
  }
  puts "eco1: $added cells added, $removed removed, $moved moved, $resized resized, fill included"
  if { $moved > 0 } {
    error "eco1: $moved released cells moved"
  }
}

# Write the block, then time it in a session of its own
# extract_parasitics drops the router's patches from the database, so the
# block is written first and the extraction runs on a copy in another
# session. That session lists the register inputs below zero hold slack.
proc write_and_time { round } {
  count_changes
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  file copy -force $::env(RESULTS_DIR)/../eco/6_final.sdc $::env(RESULTS_DIR)/5_route.sdc
  set ::env(ECO1_HOLD_FILE) $::env(RESULTS_DIR)/5_7_eco1_hold_$round.txt
  set ::env(ECO1_NEW_FLOPS) [lmap entry $::new_flops { [lindex $entry 0] getName }]
  exec $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(NUM_CORES) -exit \
    $::env(TBU_HOME)/eco/timing.tcl >@ stdout 2>@ stderr
  set misses {}
  set stream [open $::env(ECO1_HOLD_FILE)]
  while { [gets $stream line] >= 0 } {
    if { [llength $line] != 3 } {
      error "eco1: unparsed line in $::env(ECO1_HOLD_FILE): $line"
    }
    lappend misses $line
  }
  close $stream
  puts "eco1: round $round: [llength $misses] register inputs miss hold"
  return $misses
}
set hold_misses [write_and_time 1]

# Mend hold misses with delay cells
# Each register input below zero hold slack gets one HB delay cell ahead of
# it, inserted by name, placed in freed sites like the other new cells, and
# routed again.
if { [llength $hold_misses] > 0 } {
  unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
  global_route -start_incremental
  set hold_cells {}
  set hold_targets [dict create]
  foreach entry $hold_misses {
    lassign $entry inst pin_name slack
    set name [get_full_name [get_cells $inst]]/$pin_name
    set pin [get_pins $name]
    set iterm [[$block findInst $inst] findITerm $pin_name]
    set cell [expr { $slack < -20 ? "HB4xp67_ASAP7_75t_R" : "HB1xp67_ASAP7_75t_R" }]
    # insert_buffer appends a number to both names.
    set buffer_name eco1_hold[expr { [llength $hold_cells] + 1 }]
    set inserted [insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name $buffer_name \
      -net_name ${buffer_name}_net]
    set buffer [$block findInst [get_full_name $inserted]]
    if { $buffer == "NULL" } {
      error "eco1: delay cell $buffer_name was not inserted at $name"
    }
    set buffer_name [$buffer getName]
    lappend hold_cells $buffer
    dict set hold_targets $buffer_name [cell_center [$iterm getInst]]
    puts "eco1: $buffer_name ($cell) ahead of $name, hold slack was $slack ps"
  }
  foreach buffer $hold_cells {
    lassign [dict get $hold_targets [$buffer getName]] x y
    set master [$buffer getMaster]
    $buffer setLocation [expr { round($x - [$master getWidth] / 2) }] [expr { round($y - [$master getHeight] / 2) }]
    $buffer setPlacementStatus PLACED
  }
  legalize_new_cells $hold_cells $hold_targets
  source $::env(TBU_HOME)/flow/supply_connect.tcl
  foreach buffer $hold_cells {
    foreach iterm [$buffer getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco1_hold.rpt
  set_thread_count $::env(ECO1_ROUTE_CORES)
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco1_hold_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze_eco1.log -droute_end_iter 64 -verbose 1
  set_thread_count $::env(NUM_CORES)
  set violations [check_antennas -report_file $::env(REPORTS_DIR)/antenna_eco1_hold.log]
  if { $violations > 0 } {
    error "eco1: $violations antenna violations after routing the delay cells"
  }
  set hold_misses [write_and_time 2]
  if { [llength $hold_misses] > 0 } {
    error "eco1: [llength $hold_misses] register inputs still miss hold after the delay cells"
  }
}

puts "eco1: removed clock buffers: $removed_buffers"
puts "eco1: [llength $swept] gates swept, [llength $::removed_fill] fill and decap cells removed, $::added_fill fill cells added"
puts "eco1: stage took [expr { ([clock seconds] - $start_time) / 60 }] minutes"
