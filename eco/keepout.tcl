# ECO 1: wires that differ from the released block, and keep-outs at markers
# Sourced by eco/marker_pass.tcl and eco/wire_digest.tcl.

# One string for a net's wire: its segments and vias, sorted
# Two nets with the same string have the same wires. A net without a wire
# gives "none".
proc wire_signature { net } {
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return none
  }
  set shapes {}
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  while { [$iterator getNextPath $path] } {
    while { [$iterator getNextShape $path_shape] } {
      set shape [$path_shape cget -shape]
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via == "NULL" } {
          set via [$shape getVia]
        }
        lappend shapes "[$via getName]:[join [$shape getViaXY] ,]"
      } else {
        set box [$shape getBox]
        lappend shapes "[[$shape getTechLayer] getName]:[$box xMin],[$box yMin],[$box xMax],[$box yMax]"
      }
    }
  }
  return [join [lsort -unique $shapes] " "]
}

# Signal nets of the block and their wire strings, a Tcl list a line
proc write_signatures { path } {
  set stream [open $path w]
  set count 0
  foreach net [$::block getNets] {
    if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    puts $stream [list [$net getName] [wire_signature $net]]
    incr count
  }
  close $stream
  if { $count == 0 } {
    error "eco1: no signal net in the block for $path"
  }
  return $count
}

proc read_signatures { path } {
  set signatures [dict create]
  set stream [open $path]
  while { [gets $stream line] >= 0 } {
    if { [llength $line] != 2 } {
      close $stream
      error "eco1: unparsed line in $path: [string range $line 0 80]"
    }
    dict set signatures {*}$line
  }
  close $stream
  if { [dict size $signatures] == 0 } {
    error "eco1: no net in $path"
  }
  return $signatures
}

# Is a net routed otherwise than in the released block?
# Sign-off counts such a net, and a new one, as rerouted, so routing it
# again costs nothing against the plan.
proc is_rerouted { net } {
  set name [$net getName]
  if { ![dict exists $::released_wires $name] } {
    return 1
  }
  return [expr { [dict get $::released_wires $name] ne [wire_signature $net] }]
}

# Keep-outs at markers
# The router takes a held wire as a fixed shape and checks its own wires
# against it for shorts, but not for corner or end-of-line spacing, so a net
# routed again beside a held one can come back to the same corner (the
# trial of 4611b1e met the same markers in three passes running). While the
# nets of the markers are routed, the held wires of each marker of this pass
# and of every pass before get routing obstructions on the marker's layer:
# each held shape on that layer near the marker (within three pitches),
# widened by the layer's pitch, so that no new wire comes within a pitch of
# it there. Each keep-out is returned as its layer, box and held net. The
# obstructions are destroyed before the block is written. A
# first trial put the obstruction on the marker's own box, widened by a
# pitch; on M2 it covered the pin access of the net to be routed again, and
# the router ended with two shorts against it.
proc marker_keepouts { layer_name x0 y0 x1 y1 held_names } {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  if { $layer == "NULL" || [$layer getType] != "ROUTING" } {
    error "eco1: a marker lies on $layer_name, which is not a routing layer"
  }
  set units [$::block getDbUnitsPerMicron]
  set pitch [$layer getPitch]
  set near [expr { 3 * $pitch }]
  set wx0 [expr { round($x0 * $units) - $near }]
  set wy0 [expr { round($y0 * $units) - $near }]
  set wx1 [expr { round($x1 * $units) + $near }]
  set wy1 [expr { round($y1 * $units) + $near }]
  set keepouts {}
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set iterator [odb::dbWirePathItr]
  foreach name $held_names {
    set net [$::block findNet $name]
    set wire [$net getWire]
    if { $wire == "NULL" } {
      error "eco1: held net $name of a marker has no wire"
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
          lassign [$shape getViaXY] vx vy
          foreach box [$via getBoxes] {
            if { [$box getTechLayer] == $layer } {
              lappend boxes [list [expr { [$box xMin] + $vx }] [expr { [$box yMin] + $vy }] \
                [expr { [$box xMax] + $vx }] [expr { [$box yMax] + $vy }]]
            }
          }
        } elseif { [$shape getTechLayer] == $layer } {
          set box [$shape getBox]
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      set cx0 [expr { max($bx0, $wx0) }]
      set cy0 [expr { max($by0, $wy0) }]
      set cx1 [expr { min($bx1, $wx1) }]
      set cy1 [expr { min($by1, $wy1) }]
      if { $cx0 >= $cx1 || $cy0 >= $cy1 } {
        continue
      }
      lappend keepouts [list $layer_name [expr { $cx0 - $pitch }] [expr { $cy0 - $pitch }] \
        [expr { $cx1 + $pitch }] [expr { $cy1 + $pitch }] $name]
    }
  }
  return $keepouts
}

proc create_keepouts { keepouts } {
  set tech [ord::get_db_tech]
  set made {}
  foreach keepout $keepouts {
    lassign $keepout layer_name x0 y0 x1 y1 name
    lappend made [odb::dbObstruction_create $::block [$tech findLayer $layer_name] $x0 $y0 $x1 $y1]
  }
  puts "eco1: [llength $made] keep-outs at markers made"
  return $made
}

proc destroy_keepouts { made } {
  foreach obstruction $made {
    odb::dbObstruction_destroy $obstruction
  }
  puts "eco1: [llength $made] keep-outs at markers destroyed"
}
