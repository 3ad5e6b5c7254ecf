# ECO 1: one pass of the rule check and its repair, in a session of its own
# The stage eco/eco1.tcl routes with every released net held as fixed
# shapes, which the router does not check against its own wires for corner
# and end-of-line spacing. This pass reads the routed block, checks it with
# every net released in the tiles of the nets routed before (eco/hold.tcl,
# check_released), leaves out the markers that the released block has in
# the same tiles, and keeps a new marker only if a check in a box of its own
# finds it again (confirm_markers: the check's false markers at its inner
# tile edges, which sign-off does not report, are not found again there). The first pass checks the tiles of every net whose wires
# differ from the released block's, since the stage also routes again nets
# cut over new pins (sign-off of the 4611b1e trial found three markers on
# such nets that the pass, which checked only the nets with changed pins,
# never saw).
#
# If new markers are left, the nets of each that are already routed
# otherwise than in the released block (or have changed pins) are unrouted;
# where a marker has none, the first of its nets by name is, and where its
# nets met in a marker of an earlier pass, all of them that span at most
# 20 um are. Every other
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
# ECO1_KEEPOUTS (keep-outs of the passes before, appended), ECO1_SEEN (the
# nets of the markers of the passes before, appended), ECO1_PASS_STATE
# (written: "clean", "left N", or "routed N" and the nets of this pass,
# where N is the number of markers found on the block read).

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

# Markers of the passes before, by their nets
# The router repeats itself: the 4611b1e trial and the first keep-out trial
# met several markers between the same two nets in pass after pass. A
# marker whose nets met in a marker of an earlier pass has all its nets
# routed again, so that the router takes both as its own wires.
set seen [dict create]
if { [file exists $::env(ECO1_SEEN)] } {
  set stream [open $::env(ECO1_SEEN)]
  while { [gets $stream line] >= 0 } {
    dict set seen $line 1
  }
  close $stream
}
set stream [open $::env(ECO1_SEEN) a]
foreach signal $markers {
  puts $stream [list {*}[lsort $signal]]
}
close $stream

# A net routed again meets held wires along its whole length, and the
# router does not see their corners: in a trial, routing the released net
# u_merge_lane1/net4289 again for a repeated marker gave 13 new markers
# along it. So a released net is routed again for a repeated marker only if
# its wires span at most 20 um (width plus height of their bounding box).
set span_limit [expr { 20 * [$block getDbUnitsPerMicron] }]
proc net_span { net } {
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return 0
  }
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set iterator [odb::dbWirePathItr]
  set x0 ""
  $iterator begin $wire
  while { [$iterator getNextPath $path] } {
    while { [$iterator getNextShape $path_shape] } {
      set box [[$path_shape cget -shape] getBox]
      if { $x0 == "" } {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      } else {
        set x0 [expr { min($x0, [$box xMin]) }]
        set y0 [expr { min($y0, [$box yMin]) }]
        set x1 [expr { max($x1, [$box xMax]) }]
        set y1 [expr { max($y1, [$box yMax]) }]
      }
    }
  }
  if { $x0 == "" } {
    return 0
  }
  return [expr { $x1 - $x0 + $y1 - $y0 }]
}

# Unrouted nets, and the held nets of each marker
set loose [dict create]
set freed {}
set unrouted {}
set marker_held {}
set repeated 0
foreach signal $markers {
  set again {}
  foreach name $signal {
    set net [$block findNet $name]
    if { [dict exists $changed_nets $name] || [is_rerouted $net] } {
      lappend again $name
    }
  }
  if { [dict exists $seen [list {*}[lsort $signal]]] } {
    incr repeated
    foreach name $signal {
      if { $name ni $again && [net_span [$block findNet $name]] <= $span_limit } {
        lappend again $name
        lappend freed $name
      }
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
puts "eco1: $label: $repeated markers between nets that met in an earlier pass;\
 [llength $unrouted] nets of the markers unrouted,\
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
# A keep-out over a pin of a net to be routed would take away its access
# (the first trial of keep-outs ended with shorts against them at the pins
# of net4966 and u_registers/_0011_ on M2). Such a keep-out is left out, and
# the held nets of its marker stay loose instead, as plain routed nets that
# the router checks its wires against and rips up only for a violation.
set pins {}
dict for {name value} $loose {
  set net [$block findNet $name]
  foreach terminal [concat [$net getITerms] [$net getBTerms]] {
    set box [$terminal getBBox]
    lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set stream [open $::env(ECO1_KEEPOUTS) a]
set skipped 0
set visible {}
foreach key $::marker_keys held_names $marker_held {
  lassign $key marker_type layer_name x0 y0 x1 y1
  set pitch [[[ord::get_db_tech] findLayer $layer_name] getPitch]
  foreach keepout [marker_keepouts $layer_name $x0 $y0 $x1 $y1 $held_names] {
    lassign $keepout layer_name kx0 ky0 kx1 ky1 name
    set over_pin 0
    foreach pin $pins {
      lassign $pin px0 py0 px1 py1
      if { $kx0 < $px1 + $pitch && $px0 - $pitch < $kx1 && $ky0 < $py1 + $pitch && $py0 - $pitch < $ky1 } {
        set over_pin 1
        break
      }
    }
    if { $over_pin } {
      incr skipped
      lappend visible $name
      continue
    }
    puts $stream $keepout
    lappend keepouts $keepout
  }
}
close $stream
foreach name [lsort -unique $visible] {
  dict set loose $name 1
}
puts "eco1: $label: $skipped keep-outs over pins of the nets to route left out;\
 [llength [lsort -unique $visible]] held nets of their markers left loose: [lsort -unique $visible]"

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
  -output_maze $::env(RESULTS_DIR)/maze_eco1.log -droute_end_iter 24 -verbose 1
set left [detailed_route_num_drvs]
destroy_keepouts $made
release_held_nets $held
puts "eco1: $label: $left violations left with the other routed nets held"
# The router stops after 24 iterations rather than 64: in the keep-out
# trials a violation left after the first few (a short at the pin of
# net4966, boxed in by held wires) stayed to the end, and the iterations took
# ten minutes. A violation that the router leaves is not final: those
# against keep-outs go with them, and the rule check of the next pass lists
# any other, whose nets that pass routes again (a seventh pass leaves it for
# sign-off).
if { $left > 0 } {
  puts "eco1: $label: $left routing violations left for the next pass to check"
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
puts $stream [list routed [llength $markers]]
foreach name [lsort -unique $routed] {
  puts $stream [list $name]
}
close $stream
