# Afton-TBU wires cut over their own pins

# The detailed router cuts every wire at the edges of its routing windows, and
# the cuts stay in the database. A cut that falls on a pin of the same net,
# beside the pin's access points, was found under both pins on which a
# routed ECO stopped with DRT-1231. Source this before detailed_route in a
# routed ECO. It unroutes such nets, so that the router connects them again
# from an access point.

set block [ord::get_db_block]
set grid [$block getGCellGrid]
if { $grid == "NULL" } {
  error "pin cuts: the block has no gcell grid"
}

# Collect the gcell edges
set edges_x [dict create]
foreach x [$grid getGridX] {
  dict set edges_x $x 1
}
set edges_y [dict create]
foreach y [$grid getGridY] {
  dict set edges_y $y 1
}

# Find the pin shapes of an instance terminal on one layer
proc pin_shapes { iterm layer } {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set width [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  set shapes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach shape [$mpin getGeometry] {
      if { [$shape getTechLayer] == "NULL" || [[$shape getTechLayer] getName] != $layer } {
        continue
      }
      set left [$shape xMin]
      set right [$shape xMax]
      set bottom [$shape yMin]
      set top [$shape yMax]
      if { $orient in {MY R180} } {
        lassign [list [expr { $width - $right }] [expr { $width - $left }]] left right
      }
      if { $orient in {MX R180} } {
        lassign [list [expr { $height - $top }] [expr { $height - $bottom }]] bottom top
      }
      if { $orient ni {R0 MX MY R180} } {
        error "pin cuts: [$inst getName] has orientation $orient"
      }
      lappend shapes [list [expr { $x0 + $left }] [expr { $y0 + $bottom }] \
        [expr { $x0 + $right }] [expr { $y0 + $top }]]
    }
  }
  return $shapes
}

# Check every wire end that lies on a gcell edge
set decoder [odb::dbWireDecoder]
set cut_nets {}
set checked 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getWire] == "NULL" } {
    continue
  }
  incr checked
  if { $checked % 10000 == 0 } {
    puts "pin cuts: $checked routed nets checked"
  }
  $decoder begin [$net getWire]
  set ends {}
  while { [set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
    if { $opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT } {
      lassign [$decoder getPoint] x y
      if { [dict exists $edges_x $x] || [dict exists $edges_y $y] } {
        lappend ends [list [[$decoder getLayer] getName] $x $y]
      }
    }
  }
  if { [llength $ends] == 0 } {
    continue
  }
  set found ""
  foreach iterm [$net getITerms] {
    foreach end $ends {
      lassign $end layer x y
      foreach shape [pin_shapes $iterm $layer] {
        lassign $shape left bottom right top
        if { $x >= $left && $x <= $right && $y >= $bottom && $y <= $top } {
          set found "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] at ($x, $y) on $layer"
        }
      }
    }
  }
  if { $found != "" } {
    puts "pin cuts: [$net getName] is cut over $found"
    lappend cut_nets $net
  }
}

# Unroute the nets found
foreach net $cut_nets {
  odb::dbWire_destroy [$net getWire]
}
puts "pin cuts: [llength $cut_nets] of $checked routed nets unrouted"
