# ECO 1: one pass of the rule check and its repair, in a session of its own
# The stage eco/eco1.tcl routes with every released net held as fixed
# shapes, which the router does not check against its own wires. This pass
# reads the routed block, checks it with every net released in the tiles of
# the nets routed before (eco/hold.tcl, check_released), and leaves out the
# markers that the released block has in the same tiles. If new markers are
# left, the nets of each stay loose, those whose pins changed are unrouted
# (or the first by name where a marker names no changed net), every other
# routed net is held, and the router runs. Leaving every routed net in the
# gcells of the unrouted nets' guides loose as well was run once (make
# signoff of 29b17cb): its first pass left 65 markers and its second 110,
# among them corner spacings between two nets that the router had routed
# again and reported clean, so it was taken out. A net held in one route and loose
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
