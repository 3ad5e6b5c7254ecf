# ECO 1: one pass of the rule check and its repair, in a session of its own
# The stage eco/eco1.tcl routes with every released net held as fixed
# shapes, which the router does not check against its own wires for corner
# and end-of-line spacing. This pass reads the routed block, checks it with
# every net released in the tiles of the nets routed before (eco/hold.tcl,
# check_released), and leaves out the markers that the released block has in
# the same tiles. The first pass checks the tiles of every net whose wires
# differ from the released block's, since the stage also routes again nets
# cut over new pins (sign-off of the 4611b1e trial found three markers on
# such nets that the pass, which checked only the nets with changed pins,
# never saw).
#
# If new markers are left, the nets of each that are already routed
# otherwise than in the released block (or have changed pins) are unrouted;
# where a marker has none, the first of its nets by name is. Every other
# routed net is held, and the held wires at each marker of this pass and of
# the passes before get keep-outs while the router runs (eco/keepout.tcl),
# except those of held nets that are now routed again. Leaving every routed
# net in the gcells of the unrouted nets' guides loose as well was run once
# (make signoff of 29b17cb): its first pass left 65 markers and its second
# 110, so it was taken out. Without keep-outs, four passes of the
# 4611b1e trial went 65, 30, 22, 16 and 18, with markers coming back in the
# same place. A net held in one route and loose in the next in the same
# session stops the router (DRT-0218, "Guide is not connected to design"),
# so each pass has a session of its own.
#
# Inputs (environment): ECO1_PASS, ECO1_PASS_IN, ECO1_PASS_OUT, ECO1_ROUTED
# (the nets routed before, a name a line), ECO1_CHANGED (the nets whose pins
# changed), ECO1_FREED (released nets routed again for a marker, appended),
# ECO1_RELEASED_WIRES (the released block's wire strings, eco/wire_digest.tcl),
# ECO1_KEEPOUTS (keep-outs of the passes before, appended), ECO1_PASS_STATE
# (written: "clean", "left N", or "routed" and the nets of this pass).

read_db $::env(ECO1_PASS_IN)
set block [ord::get_db_block]
source $::env(TBU_HOME)/eco/hold.tcl
source $::env(TBU_HOME)/eco/keepout.tcl
set released_wires [read_signatures $::env(ECO1_RELEASED_WIRES)]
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

set check_nets [read_names $::env(ECO1_ROUTED)]
if { $pass == 1 } {
  set rerouted 0
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] == "NULL" } {
      continue
    }
    if { [is_rerouted $net] } {
      lappend check_nets [$net getName]
      incr rerouted
    }
  }
  set check_nets [lsort -unique $check_nets]
  puts "eco1: $label: $rerouted nets routed otherwise than in the released block; [llength $check_nets] nets checked"
}
set markers [check_released $label $check_nets]
if { [llength $markers] == 0 } {
  set stream [open $::env(ECO1_PASS_STATE) w]
  puts $stream clean
  close $stream
  exit
}
if { $pass > 6 } {
  # Left for sign-off to judge and list, with the markers printed above
  puts "eco1: $label: [llength $markers] new routing markers left after six passes"
  set stream [open $::env(ECO1_PASS_STATE) w]
  puts $stream "left [llength $markers]"
  close $stream
  exit
}

# Unrouted nets, and the held nets of each marker
set loose [dict create]
set freed {}
set unrouted {}
set marker_held {}
foreach signal $markers {
  set again {}
  foreach name $signal {
    set net [$block findNet $name]
    if { [dict exists $changed_nets $name] || [is_rerouted $net] } {
      lappend again $name
    }
  }
  if { [llength $again] == 0 } {
    set again [list [lindex $signal 0]]
    lappend freed [lindex $signal 0]
  }
  foreach name $again {
    set net [$block findNet $name]
    mark_changed $net
    dict set loose $name 1
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
      lappend unrouted $name
    }
  }
}
foreach signal $markers {
  set held_names {}
  foreach name $signal {
    if { ![dict exists $loose $name] } {
      lappend held_names $name
    }
  }
  lappend marker_held $held_names
}
set freed [lsort -unique $freed]
puts "eco1: $label: [llength $unrouted] nets of the markers unrouted,\
 [llength $freed] of them released nets routed as before: $freed"
set stream [open $::env(ECO1_FREED) a]
foreach name $freed {
  puts $stream [list $name]
}
close $stream

# Keep-outs at the markers of this pass and of the passes before
set keepouts {}
if { [file exists $::env(ECO1_KEEPOUTS)] } {
  set stream [open $::env(ECO1_KEEPOUTS)]
  while { [gets $stream line] >= 0 } {
    if { [llength $line] != 6 } {
      close $stream
      error "eco1: unparsed line in $::env(ECO1_KEEPOUTS): $line"
    }
    if { ![dict exists $loose [lindex $line 5]] } {
      lappend keepouts $line
    }
  }
  close $stream
}
set stream [open $::env(ECO1_KEEPOUTS) a]
foreach key $::marker_keys held_names $marker_held {
  lassign $key marker_type layer_name x0 y0 x1 y1
  foreach keepout [marker_keepouts $layer_name $x0 $y0 $x1 $y1 $held_names] {
    puts $stream $keepout
    lappend keepouts $keepout
  }
}
close $stream

# Route them with every other routed net held
set routed [unrouted_nets $label]
set held [hold_routed_nets $loose]
set made [create_keepouts $keepouts]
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
destroy_keepouts $made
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
foreach name [lsort -unique $routed] {
  puts $stream [list $name]
}
close $stream
