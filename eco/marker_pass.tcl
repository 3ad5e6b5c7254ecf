# ECO 1: one pass of the rule check and its repair, in a session of its own
# The stage eco/eco1.tcl routes with every released net held as fixed
# shapes, which the router does not check against its own wires. This pass
# reads the routed block, checks it with every net released in the tiles of
# the nets routed before (eco/hold.tcl, check_released), and leaves out the
# markers that the released block has in the same tiles. If new markers are
# left, the nets of each stay loose, those whose pins changed are unrouted
# (or the first by name where a marker names no changed net), every other
# routed net is held, and the router runs. A net held in one route and loose
# in the next in the same session stops the router (DRT-0218, "Guide is not
# connected to design"), so each pass has a session of its own.
#
# Inputs (environment): ECO1_PASS, ECO1_PASS_IN, ECO1_PASS_OUT, ECO1_ROUTED
# (the nets routed before, a name a line), ECO1_CHANGED (the nets whose pins
# changed), ECO1_FREED (released nets routed again for a marker, appended),
# ECO1_PASS_STATE (written: "clean", or "routed" and the nets of this pass).

read_db $::env(ECO1_PASS_IN)
set block [ord::get_db_block]
source $::env(TBU_HOME)/eco/hold.tcl
set pass $::env(ECO1_PASS)
set label markers_$pass

proc read_names { path } {
  set names {}
  set stream [open $path]
  while { [gets $stream line] >= 0 } {
    if { [llength $line] != 1 } {
      close $stream
      error "eco1: unparsed line in $path: $line"
    }
    lappend names [lindex $line 0]
  }
  close $stream
  return $names
}

set changed_nets [dict create]
foreach name [concat [read_names $::env(ECO1_CHANGED)] [read_names $::env(ECO1_FREED)]] {
  dict set changed_nets $name 1
}
proc mark_changed { net } {
  dict set ::changed_nets [$net getName] 1
}

set markers [check_released $label [read_names $::env(ECO1_ROUTED)]]
if { [llength $markers] == 0 } {
  set stream [open $::env(ECO1_PASS_STATE) w]
  puts $stream clean
  close $stream
  exit
}
if { $pass > 4 } {
  # Left for sign-off to judge and list, with the markers printed above
  puts "eco1: $label: [llength $markers] new routing markers left after four passes"
  set stream [open $::env(ECO1_PASS_STATE) w]
  puts $stream "left [llength $markers]"
  close $stream
  exit
}

# Loose and unrouted nets
set loose [dict create]
set freed {}
set unrouted {}
foreach signal $markers {
  set changed {}
  foreach name $signal {
    dict set loose $name 1
    if { [dict exists $changed_nets $name] } {
      lappend changed $name
    }
  }
  if { [llength $changed] == 0 } {
    set changed [list [lindex $signal 0]]
    lappend freed [lindex $signal 0]
  }
  foreach name $changed {
    set net [$block findNet $name]
    mark_changed $net
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
      lappend unrouted $name
    }
  }
}
# Released nets beside the routes to come stay loose as well
# The router checks no rule of its own wires against a held net's shapes,
# so a net routed again beside held wires met new corner and end-of-line
# markers in the next pass (a trial on the second build of the stage: 68
# markers, then 25). Every routed net with a shape in a gcell of an unrouted
# net's guides (widened by 0.1 um) is therefore loose: the router
# sees it and routes around it, and rips it up only where a violation is left
# in its window.
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set step_x [expr { [lindex $grid_x 1] - [lindex $grid_x 0] }]
set step_y [expr { [lindex $grid_y 1] - [lindex $grid_y 0] }]
set near [dict create]
foreach name $unrouted {
  foreach guide [[$block findNet $name] getGuides] {
    set box [$guide getBox]
    for { set gx [expr { ([$box xMin] - 100) / $step_x }] } { $gx <= ([$box xMax] + 100) / $step_x } { incr gx } {
      for { set gy [expr { ([$box yMin] - 100) / $step_y }] } { $gy <= ([$box yMax] + 100) / $step_y } { incr gy } {
        dict set near "$gx $gy" 1
      }
    }
  }
}
set neighbours 0
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set iterator [odb::dbWirePathItr]
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $loose [$net getName]] } {
    continue
  }
  set wire [$net getWire]
  if { $wire == "NULL" } {
    continue
  }
  set found 0
  $iterator begin $wire
  while { !$found && [$iterator getNextPath $path] } {
    while { [$iterator getNextShape $path_shape] } {
      set box [[$path_shape cget -shape] getBox]
      for { set gx [expr { [$box xMin] / $step_x }] } { !$found && $gx <= [$box xMax] / $step_x } { incr gx } {
        for { set gy [expr { [$box yMin] / $step_y }] } { $gy <= [$box yMax] / $step_y } { incr gy } {
          if { [dict exists $near "$gx $gy"] } {
            set found 1
            break
          }
        }
      }
      if { $found } {
        break
      }
    }
  }
  if { $found } {
    dict set loose [$net getName] 1
    incr neighbours
  }
}
puts "eco1: $label: $neighbours routed nets beside the guides of the unrouted nets left loose"
set freed [lsort -unique $freed]
puts "eco1: $label: [llength $unrouted] nets of the markers unrouted, [dict size $loose] left loose,\
 [llength $freed] of them released nets without changed pins: $freed"
set stream [open $::env(ECO1_FREED) a]
foreach name $freed {
  puts $stream [list $name]
}
close $stream

# Route them with every other routed net held
set routed [unrouted_nets $label]
set held [hold_routed_nets $loose]
set access_points 0
foreach point [$block getAccessPoints] {
  odb::dbAccessPoint_destroy $point
  incr access_points
}
puts "eco1: $label: $access_points stored access points removed"
set_thread_count $::env(ECO1_ROUTE_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco1_${label}_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze_eco1.log -droute_end_iter 64 -verbose 1
set left [detailed_route_num_drvs]
release_held_nets $held
puts "eco1: $label: $left violations left with the other routed nets held"
if { $left > 0 } {
  error "eco1: $label: $left routing violations left"
}
set violations [check_antennas -report_file $::env(REPORTS_DIR)/antenna_eco1_$label.log]
if { $violations > 0 } {
  error "eco1: $label: $violations antenna violations after routing the nets of the markers"
}
foreach net [$block getNets] {
  if { ![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
    && [$net getWire] == "NULL" } {
    error "eco1: $label: net [$net getName] has no wires after routing"
  }
}
write_db $::env(ECO1_PASS_OUT)
set stream [open $::env(ECO1_PASS_STATE) w]
puts $stream routed
foreach name [lsort -unique [concat $routed [dict keys $loose]]] {
  puts $stream [list $name]
}
close $stream
