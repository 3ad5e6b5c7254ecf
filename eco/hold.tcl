# ECO 1: held routing, and the rule check with every net released
# Sourced by eco/route.tcl and eco/marker_pass.tcl.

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
# Returns the signal nets of each new marker; ::marker_keys gets the type,
# layer, box and nets of each, in the same order.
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
  # The router's check finds markers in the released block as well (for
  # example end-of-line keep-outs of single nets), which sign-off passed, so
  # the same tiles of the released block are checked and its markers left out.
  # The released block does not change within the stage, so each of its
  # tiles is checked once and its report kept for the later passes.
  set cache $::env(RESULTS_DIR)/5_8_eco1_released_tiles
  file mkdir $cache
  set stream [open $box_file]
  set boxes [split [string trim [read $stream]] "\n"]
  close $stream
  set missing {}
  foreach line $boxes {
    if { ![file exists $cache/[join $line _].rpt] } {
      lappend missing $line
    }
  }
  set released_report $::env(REPORTS_DIR)/5_eco1_${label}_check_released.rpt
  if { [llength $missing] > 0 } {
    set missing_file $::env(RESULTS_DIR)/5_7_eco1_check_tiles_released.txt
    set stream [open $missing_file w]
    puts $stream [join $missing "\n"]
    close $stream
    set ::env(ECO1_CHECK_DB) $::env(RESULTS_DIR)/../eco/6_final.odb
    set ::env(ECO1_CHECK_REPORT) $released_report.new
    set ::env(ECO1_CHECK_BOXES) $missing_file
    set ::env(ECO1_CHECK_TILE_DIR) $cache
    exec $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(ECO1_ROUTE_CORES) -exit \
      $::env(TBU_HOME)/eco/check_routing.tcl >@ stdout 2>@ stderr
    unset ::env(ECO1_CHECK_TILE_DIR)
    file delete -force $released_report.new
  }
  puts "eco1: $label: [expr { [llength $boxes] - [llength $missing] }] tiles of the released block\
 from earlier checks, [llength $missing] checked now"
  set output [open $released_report w]
  foreach line $boxes {
    set input [open $cache/[join $line _].rpt]
    puts -nonewline $output [read $input]
    close $input
  }
  close $output
  set released [dict create]
  foreach marker [read_markers $released_report $label] {
    dict set released [lindex $marker 0] 1
  }
  set nets [dict create]
  set markers 0
  set old 0
  set marker_signals {}
  set ::marker_keys {}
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
    lappend ::marker_keys $key
  }
  puts "eco1: $label: $markers new routing markers with every net released, on [dict size $nets] signal nets;\
 $old markers also in the same tiles of the released block left out"
  set confirmed [confirm_markers $label $db_file $marker_signals]
  file delete -force $db_file
  return $confirmed
}

# Check each new marker again in a window of its own
# A bare drt::check_drc reports false markers at the edges of the tiles into
# which it cuts its box (7 routing cells from the box's lower corner). The
# stage's 20 um tiles start on multiples of 20 um, and in every pass of the
# 4611b1e trial and of the 3bfefb1 release trial the check found the same 5
# single-net markers of u_merge_control/eco1_net173 on M4 at (12.881,
# 23.952), 12 nm above such an edge (y = 23.940 um), which sign-off's
# routing check did not report. So each new marker is checked again in its
# own box, widened by 2 um on each side, whose inner tile edges lie
# elsewhere, and is kept if that check reports a marker of the same type,
# layer and nets that touches it. Returns the signal nets of each kept
# marker, and leaves ::marker_keys with the kept markers' keys.
proc confirm_markers { label db_file marker_signals } {
  if { [llength $marker_signals] == 0 } {
    return {}
  }
  set dbu [$::block getDbUnitsPerMicron]
  set die [$::block getDieArea]
  set reach [expr { 2 * $dbu }]
  set box_file $::env(RESULTS_DIR)/5_7_eco1_confirm_boxes.txt
  set tile_dir $::env(RESULTS_DIR)/5_7_eco1_confirm_tiles
  file delete -force $tile_dir
  file mkdir $tile_dir
  set windows {}
  foreach key $::marker_keys {
    lassign $key type layer x0 y0 x1 y1
    lappend windows [list \
      [expr { max([$die xMin], round($x0 * $dbu) - $reach) }] \
      [expr { max([$die yMin], round($y0 * $dbu) - $reach) }] \
      [expr { min([$die xMax], round($x1 * $dbu) + $reach) }] \
      [expr { min([$die yMax], round($y1 * $dbu) + $reach) }]]
  }
  set stream [open $box_file w]
  puts $stream [join [lsort -unique $windows] "\n"]
  close $stream
  set ::env(ECO1_CHECK_DB) $db_file
  set ::env(ECO1_CHECK_REPORT) $::env(REPORTS_DIR)/5_eco1_${label}_check_confirm.rpt
  set ::env(ECO1_CHECK_BOXES) $box_file
  set ::env(ECO1_CHECK_TILE_DIR) $tile_dir
  exec $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(ECO1_ROUTE_CORES) -exit \
    $::env(TBU_HOME)/eco/check_routing.tcl >@ stdout 2>@ stderr
  unset ::env(ECO1_CHECK_TILE_DIR)
  set kept_signals {}
  set kept_keys {}
  set dropped 0
  foreach key $::marker_keys signal $marker_signals window $windows {
    lassign $key type layer x0 y0 x1 y1 nets
    set found 0
    foreach marker [read_markers $tile_dir/[join $window _].rpt $label] {
      lassign [lindex $marker 0] other_type other_layer a0 b0 a1 b1 other_nets
      if { $other_type == $type && $other_layer == $layer && $other_nets == $nets
           && $a0 <= $x1 && $a1 >= $x0 && $b0 <= $y1 && $b1 >= $y0 } {
        set found 1
        break
      }
    }
    if { $found } {
      lappend kept_signals $signal
      lappend kept_keys $key
    } else {
      incr dropped
      puts "eco1: $label: not found again in a box of its own, left out: $type on $layer at ($x0 $y0) ($x1 $y1): $nets"
    }
  }
  set ::marker_keys $kept_keys
  puts "eco1: $label: [llength $kept_keys] new routing markers found again in a box of their own, $dropped left out"
  return $kept_signals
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

