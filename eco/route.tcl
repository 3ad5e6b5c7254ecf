# ECO 1 routing and timing

# Hold the routed nets while the changed nets are routed
# The detailed router rips up and routes again any net in a window with a
# violation, so the first build of this stage rerouted 291 released nets
# whose pins did not change (sign-off counted 915 rerouted nets against a plan
# of 700). Before each detailed route, every net that still has its wires is
# made special for the time of the route: its wire is detached and its
# segments and vias are copied as special wires, which the router takes as
# fixed shapes of that net and never rips up. After the route the copies are
# destroyed and each net gets its own wire and guides back, unchanged.
proc hold_routed_nets { {loose {}} } {
  set tech [ord::get_db_tech]
  set held {}
  set shapes 0
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set iterator [odb::dbWirePathItr]
  foreach net [$::block getNets] {
    if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    if { [dict exists $loose [$net getName]] } {
      continue
    }
    set wire [$net getWire]
    if { $wire == "NULL" } {
      continue
    }
    set boxes {}
    $iterator begin $wire
    while { [$iterator getNextPath $path] } {
      while { [$iterator getNextShape $path_shape] } {
        set shape [$path_shape cget -shape]
        if { [$shape isVia] } {
          set via [$shape getTechVia]
          if { $via == "NULL" } {
            set via [$shape getVia]
          }
          lappend boxes [list via $via {*}[$shape getViaXY]]
        } else {
          set box [$shape getBox]
          lappend boxes [list rect [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    # The router reads the guides of every net and stops on those of a
    # special net (DRT-0218), so they are kept aside too.
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
        [$guide isConnectedToTerm] [$guide isJumper]]
    }
    $net clearGuides
    $wire detach
    $net setSpecial
    set special [odb::dbSWire_create $net ROUTED]
    foreach box $boxes {
      if { [lindex $box 0] == "via" } {
        lassign $box kind via x y
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        lassign $box kind layer x0 y0 x1 y1
        odb::dbSBox_create $special $layer $x0 $y0 $x1 $y1 NONE
      }
      incr shapes
    }
    lappend held [list $net $wire $special $guides]
  }
  puts "eco1: [llength $held] routed nets held as $shapes fixed shapes, [dict size $loose] left loose"
  return $held
}

# A second route in the same session writes back, beside the nets that it
# routes, the wires of nets that it routed in the first, though they are now
# held (first seen on apply_busy, a net routed again for pin access in the
# first route). The router took the held shapes as that net's wiring, so the
# wire that it writes is dropped and the held one attached again.
proc release_held_nets { held } {
  set replaced {}
  foreach entry $held {
    lassign $entry net wire special guides
    odb::dbSWire_destroy $special
    $net clearSpecial
    if { [$net getWire] != "NULL" } {
      lappend replaced [$net getName]
      odb::dbWire_destroy [$net getWire]
    }
    $wire attach $net
    # A new guide goes to the head of the net's list, so they are made again
    # from the last, which keeps the order that the global router reads.
    foreach saved [lreverse $guides] {
      lassign $saved layer via_layer box congested term jumper
      set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $guide setIsConnectedToTerm $term
      $guide setIsJumper $jumper
    }
  }
  puts "eco1: [llength $held] held nets released with their own wires"
  if { [llength $replaced] > 0 } {
    puts "eco1: [llength $replaced] held nets had a wire written by the router, replaced by their own: [lrange [lsort $replaced] 0 39]"
  }
}

# Keep the routed wires apart while the global router works
# In the same session as an earlier detailed route, the incremental global
# router of a later round took the wires off 25 released nets that no edit
# touched, and gave them guides that miss their pins (DRT-0218, "Guide is
# not connected to design"). A fresh session did not. Each later round
# therefore detaches every routed wire before it starts the global router
# and attaches it again once the router has ended, except the wires of the
# nets that the round's edits change, which it destroys.
proc detach_wires {} {
  set detached {}
  foreach net [$::block getNets] {
    if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set wire [$net getWire]
    if { $wire != "NULL" } {
      $wire detach
      lappend detached [list $net $wire]
    }
  }
  return $detached
}

proc attach_wires { detached unrouted } {
  set destroyed 0
  foreach entry $detached {
    lassign $entry net wire
    if { [dict exists $unrouted [$net getName]] } {
      odb::dbWire_destroy $wire
      incr destroyed
      continue
    }
    if { [$net getWire] != "NULL" } {
      error "eco1: net [$net getName] got a wire while its own was detached"
    }
    $wire attach $net
  }
  puts "eco1: [expr { [llength $detached] - $destroyed }] wires attached again, $destroyed of changed nets destroyed"
}

# List the nets that the detailed router will route
proc unrouted_nets { label } {
  set names {}
  foreach net [$::block getNets] {
    if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] == "NULL" } {
      lappend names [$net getName]
    }
  }
  puts "eco1: $label: [llength $names] nets to route"
  if { [llength $names] <= 40 } {
    puts "eco1: $label: [lsort $names]"
  }
  return $names
}

# Check the routing with every net released
# The router takes a held wire as a fixed shape of a special net, and it does
# not report such a shape's spacing, end-of-line or corner rules against the
# wires that it routes. The second build of this stage, whose held wires
# crossed the pins of new cells and ran beside rerouted nets, left 7 shorts
# and 65 routing markers that it never saw. So after each route the held nets
# are released and the router's own rule check runs on the whole block, with
# every net a plain routed net, as sign-off reads it. Each signal net named in
# a marker is unrouted and routed again, beside the others held; a marker
# that names no signal net stops the stage, as does an unparsed line. The
# check runs in a session of its own (eco/check_routing.tcl) on the written
# block, since the router keeps its own copy of the design in this one.
proc check_released { label routed } {
  set report $::env(REPORTS_DIR)/5_eco1_${label}_check.rpt
  set db_file $::env(RESULTS_DIR)/5_7_eco1_check.odb
  set box_file $::env(RESULTS_DIR)/5_7_eco1_check_tiles.txt
  # Tiles of 20 um that hold a wire of a net routed in this pass, widened by
  # 1 um: a new marker needs a new wire, or a new cell's pin, which lies on
  # a net routed in this pass. The released block was clean.
  set tile 20000
  set reach 1000
  set die [$::block getDieArea]
  set columns [expr { ([$die xMax] + $tile - 1) / $tile }]
  set rows [expr { ([$die yMax] + $tile - 1) / $tile }]
  set tiles [dict create]
  foreach name $routed {
    set net [$::block findNet $name]
    if { $net == "NULL" } {
      continue
    }
    set wire [$net getWire]
    if { $wire == "NULL" } {
      error "eco1: $label: net $name has no wire after routing"
    }
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set iterator [odb::dbWirePathItr]
    $iterator begin $wire
    while { [$iterator getNextPath $path] } {
      while { [$iterator getNextShape $path_shape] } {
        set box [[$path_shape cget -shape] getBox]
        set c0 [expr { max(0, ([$box xMin] - $reach) / $tile) }]
        set c1 [expr { min($columns - 1, ([$box xMax] + $reach) / $tile) }]
        set r0 [expr { max(0, ([$box yMin] - $reach) / $tile) }]
        set r1 [expr { min($rows - 1, ([$box yMax] + $reach) / $tile) }]
        for { set c $c0 } { $c <= $c1 } { incr c } {
          for { set r $r0 } { $r <= $r1 } { incr r } {
            dict set tiles "$c $r" 1
          }
        }
      }
    }
  }
  set stream [open $box_file w]
  foreach key [lsort [dict keys $tiles]] {
    lassign $key c r
    puts $stream [list [expr { $c * $tile }] [expr { $r * $tile }] \
      [expr { min([$die xMax], ($c + 1) * $tile) }] [expr { min([$die yMax], ($r + 1) * $tile) }]]
  }
  close $stream
  puts "eco1: $label: rule check in [dict size $tiles] of [expr { $columns * $rows }] tiles of 20 um"
  file delete -force $report
  write_db $db_file
  set ::env(ECO1_CHECK_DB) $db_file
  set ::env(ECO1_CHECK_REPORT) $report
  set ::env(ECO1_CHECK_BOXES) $box_file
  exec $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(ECO1_ROUTE_CORES) -exit \
    $::env(TBU_HOME)/eco/check_routing.tcl >@ stdout 2>@ stderr
  file delete -force $db_file
  # The router's check finds markers in the released block as well (for
  # example end-of-line keep-outs of single nets), which sign-off passed, so
  # the same tiles of the released block are checked and its markers left out.
  set ::env(ECO1_CHECK_DB) $::env(RESULTS_DIR)/../eco/6_final.odb
  set ::env(ECO1_CHECK_REPORT) $::env(REPORTS_DIR)/5_eco1_${label}_check_released.rpt
  exec $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(ECO1_ROUTE_CORES) -exit \
    $::env(TBU_HOME)/eco/check_routing.tcl >@ stdout 2>@ stderr
  set released [dict create]
  foreach marker [read_markers $::env(ECO1_CHECK_REPORT) $label] {
    dict set released [lindex $marker 0] 1
  }
  set nets [dict create]
  set markers 0
  set old 0
  set marker_signals {}
  foreach marker [read_markers $report $label] {
    lassign $marker key marker_nets
    if { [dict exists $released $key] } {
      incr old
      continue
    }
    incr markers
    puts "eco1: $label: [lindex $key 0] on [lindex $key 1] at ([lrange $key 2 3]) ([lrange $key 4 5]): $marker_nets"
    set signal {}
    foreach name $marker_nets {
      set net [$::block findNet $name]
      if { $net == "NULL" } {
        set net [$::block findNet [string map {\\ ""} $name]]
      }
      if { $net == "NULL" } {
        error "eco1: $label: a marker names net $name, which the block lacks"
      }
      if { ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} } {
        lappend signal [$net getName]
      }
    }
    if { [llength $signal] == 0 } {
      error "eco1: $label: a [lindex $key 0] marker on [lindex $key 1] names no signal net"
    }
    foreach name $signal {
      dict set nets $name 1
    }
    lappend marker_signals [lsort $signal]
  }
  puts "eco1: $label: $markers new routing markers with every net released, on [dict size $nets] signal nets;\
 $old markers also in the same tiles of the released block left out"
  return $marker_signals
}

# Read the markers of a rule check report
# Each is returned once, as its type, layer, box and sorted nets, with its
# nets; tiles overlap at their edges, so a marker can be reported twice.
proc read_markers { report label } {
  if { ![file exists $report] } {
    error "eco1: $label: the rule check wrote no report $report"
  }
  set markers {}
  set seen [dict create]
  set marker_nets {}
  set marker_type ""
  set stream [open $report]
  while { [gets $stream line] >= 0 } {
    set line [string trim $line]
    if { $line == "" } {
      continue
    }
    if { [regexp {^violation type: (.*)$} $line -> marker_type] } {
      set marker_nets {}
    } elseif { [regexp {^srcs:(.*)$} $line -> sources] } {
      foreach source [split [string trim $sources] " "] {
        if { [regexp {^net:(.+)$} $source -> name] } {
          lappend marker_nets $name
        } elseif { ![regexp {^(inst|iterm|bterm|obs|blockage):} $source] && $source != "" } {
          close $stream
          error "eco1: $label: unparsed source '$source' in $report"
        }
      }
    } elseif { [regexp {^bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\) on Layer (\S+)$} \
        $line -> x0 y0 x1 y1 layer] } {
      set key [list $marker_type $layer $x0 $y0 $x1 $y1 [lsort $marker_nets]]
      if { ![dict exists $seen $key] } {
        dict set seen $key 1
        lappend markers [list $key $marker_nets]
      }
    } else {
      close $stream
      error "eco1: $label: unparsed line in $report: $line"
    }
  }
  close $stream
  return $markers
}

# Route the nets without wires, holding every routed net
# If the router leaves violations with the routed nets held, they are
# released and the router runs again as it does on a plain routed block,
# where it rips up only the nets in windows with a violation. Then the block
# is checked with every net released, and the nets of each marker are routed
# again, up to four passes.
proc route_changed { label } {
  set loose [dict create]
  for { set pass 1 } { 1 } { incr pass } {
    set routed [unrouted_nets ${label}_$pass]
    set held [hold_routed_nets $loose]
    # The router stops with a crash in writing its access points back
    # (dbITerm::setAccessPoint, signal 11) while the access points that the
    # database keeps from earlier routes stand beside special nets with pins.
    # It computes them again in each route, so the stored ones are removed.
    set access_points 0
    foreach point [$::block getAccessPoints] {
      odb::dbAccessPoint_destroy $point
      incr access_points
    }
    puts "eco1: $label: $access_points stored access points removed"
    set_thread_count $::env(ECO1_ROUTE_CORES)
    detailed_route -output_drc $::env(REPORTS_DIR)/5_eco1_${label}_${pass}_held_drc.rpt \
      -output_maze $::env(RESULTS_DIR)/maze_eco1.log -droute_end_iter 16 -verbose 1
    set left [detailed_route_num_drvs]
    release_held_nets $held
    puts "eco1: $label: pass $pass: $left violations left with the routed nets held"
    if { $left > 0 } {
      detailed_route -output_drc $::env(REPORTS_DIR)/5_eco1_${label}_${pass}_drc.rpt \
        -output_maze $::env(RESULTS_DIR)/maze_eco1.log -droute_end_iter 64 -verbose 1
      set left [detailed_route_num_drvs]
      puts "eco1: $label: pass $pass: $left violations left after a route without held nets"
      if { $left > 0 } {
        error "eco1: $label: $left routing violations left"
      }
    }
    set markers [check_released ${label}_$pass [concat $routed [dict keys $loose]]]
    set_thread_count $::env(NUM_CORES)
    if { [llength $markers] == 0 } {
      return
    }
    if { $pass >= 4 } {
      error "eco1: $label: [llength $markers] routing markers left after four passes"
    }
    # The nets of each marker stay loose in the next pass, so that the
    # router sees them; of each marker's nets, those whose pins changed are
    # unrouted, or the first in name order where no changed net is named.
    set loose [dict create]
    set unrouted 0
    foreach signal $markers {
      set changed {}
      foreach name $signal {
        dict set loose $name 1
        if { [dict exists $::changed_nets $name] } {
          lappend changed $name
        }
      }
      if { [llength $changed] == 0 } {
        set changed [list [lindex $signal 0]]
        if { [lsearch -exact $::freed_nets [lindex $signal 0]] < 0 } {
          lappend ::freed_nets [lindex $signal 0]
        }
      }
      foreach name $changed {
        set net [$::block findNet $name]
        mark_changed $net
        if { [$net getWire] != "NULL" } {
          odb::dbWire_destroy [$net getWire]
          incr unrouted
        }
      }
    }
    puts "eco1: $label: pass $pass: $unrouted nets of the markers unrouted, [dict size $loose] left loose,\
 [llength $::freed_nets] released nets freed so far"
  }
}
set freed_nets {}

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
unrouted_nets route
route_changed route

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
  route_changed antenna_$round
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
  # The new cells and the nets whose pins changed, whose paths keep the margin
  set ::env(ECO1_NEW_FILE) $::env(RESULTS_DIR)/5_7_eco1_new_$round.txt
  set stream [open $::env(ECO1_NEW_FILE) w]
  foreach inst [concat $::added_cells $::hold_cells] {
    puts $stream [list cell [$inst getName]]
  }
  foreach name [dict keys $::changed_nets] {
    puts $stream [list net $name]
  }
  close $stream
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
set hold_cells {}
set hold_misses [write_and_time 1]

# Mend hold misses with delay cells
# Each register input below the margin gets one HB delay cell ahead of it,
# sized to the slack that it lacks (at the fast corner HB1xp67 gives about
# 12 ps, HB2xp67 18, HB3xp67 26 and HB4xp67 34), inserted by name, placed in
# freed sites like the other new cells, and routed again. Up to three rounds
# are run; a miss left after the third stops the stage.
set margin $::env(HOLD_SLACK_MARGIN)
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
for { set round 2 } { [llength $hold_misses] > 0 } { incr round } {
  if { $round > 4 } {
    error "eco1: [llength $hold_misses] register inputs still miss hold after three rounds of delay cells"
  }
  set detached [detach_wires]
  global_route -start_incremental
  set round_cells {}
  set hold_targets [dict create]
  foreach entry $hold_misses {
    lassign $entry inst pin_name slack
    set name [get_full_name [get_cells $inst]]/$pin_name
    set pin [get_pins $name]
    set iterm [[$block findInst $inst] findITerm $pin_name]
    set lack [expr { $margin - $slack }]
    if { $lack <= 10 } {
      set cell HB1xp67_ASAP7_75t_R
    } elseif { $lack <= 16 } {
      set cell HB2xp67_ASAP7_75t_R
    } elseif { $lack <= 24 } {
      set cell HB3xp67_ASAP7_75t_R
    } else {
      set cell HB4xp67_ASAP7_75t_R
    }
    # insert_buffer appends a number to both names.
    set buffer_name eco1_hold[expr { [llength $hold_cells] + [llength $round_cells] + 1 }]
    set inserted [insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name $buffer_name \
      -net_name ${buffer_name}_net]
    set buffer [$block findInst [get_full_name $inserted]]
    if { $buffer == "NULL" } {
      error "eco1: delay cell $buffer_name was not inserted at $name"
    }
    set buffer_name [$buffer getName]
    lappend round_cells $buffer
    dict set hold_targets $buffer_name [cell_center [$iterm getInst]]
    puts "eco1: $buffer_name ($cell) ahead of $name, hold slack was $slack ps"
  }
  foreach buffer $round_cells {
    lassign [dict get $hold_targets [$buffer getName]] x y
    set master [$buffer getMaster]
    $buffer setLocation [expr { round($x - [$master getWidth] / 2) }] [expr { round($y - [$master getHeight] / 2) }]
    $buffer setPlacementStatus PLACED
  }
  legalize_new_cells $round_cells $hold_targets
  check_empty_spans $released_spans "block with delay cells"
  source $::env(TBU_HOME)/flow/supply_connect.tcl
  set unrouted [dict create]
  foreach buffer $round_cells {
    foreach iterm [$buffer getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
        mark_changed $net
        dict set unrouted [$net getName] 1
      }
    }
  }
  set hold_cells [concat $hold_cells $round_cells]
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco1_hold.rpt
  attach_wires $detached $unrouted
  set to_route [unrouted_nets hold_$round]
  if { [llength $to_route] != [dict size $unrouted] } {
    error "eco1: hold_$round: [llength $to_route] nets without wires, where the delay cells change [dict size $unrouted]"
  }
  route_changed hold_$round
  set violations [check_antennas -report_file $::env(REPORTS_DIR)/antenna_eco1_hold_$round.log]
  if { $violations > 0 } {
    error "eco1: $violations antenna violations after routing the delay cells"
  }
  set hold_misses [write_and_time $round]
}
check_empty_spans $released_spans "routed block"

puts "eco1: removed clock buffers: $removed_buffers"
puts "eco1: [llength $freed_nets] released nets without changed pins routed again for routing markers: [lsort $freed_nets]"
puts "eco1: [llength $swept] gates swept, [llength $::removed_fill] fill and decap cells removed, $::added_fill fill cells added"
puts "eco1: stage took [expr { ([clock seconds] - $start_time) / 60 }] minutes"
