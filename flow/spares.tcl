# Afton-TBU spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source $::env(TBU_HOME)/flow/regions.tcl
set regions [tbu_regions $block]
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] } {
    error "spares: the block already holds spare cells, such as [$inst getName]"
  }
}
set region_order {west band0 band1 band2 band3 flush writeout switched south}
if { [lsort [dict keys $regions]] != [lsort $region_order] } {
  error "spares: unexpected clock regions [dict keys $regions]"
}

# Find the Vt of the scan flops
# The spare flop and the tie cells take the Vt that the flow gives its flops
# and ties. The gates are RVT, like the flow's own scan buffers and clamps,
# since spares only leak until a change uses them.
set flop_vts [dict create]
foreach inst [$block getInsts] {
  if { [regexp {^SDFHx\d+_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> vt] } {
    dict incr flop_vts $vt
  }
}
if { [dict size $flop_vts] == 0 } {
  error "spares: no scan flop found to take the Vt from"
}
set flop_vt [lindex [lsort -stride 2 -index 1 -integer -decreasing $flop_vts] 0]

# Choose the masters of a group
# Each entry is a kind, its master, its count and the tie on its inputs.
set group_cells [list \
  nand2 NAND2x1_ASAP7_75t_R 2 low \
  nor2 NOR2x1_ASAP7_75t_R 2 high \
  and2 AND2x2_ASAP7_75t_R 1 low \
  or2 OR2x2_ASAP7_75t_R 1 high \
  inv INVx2_ASAP7_75t_R 2 low \
  buf BUFx2_ASAP7_75t_R 2 low \
  aoi22 AOI22x1_ASAP7_75t_R 1 low \
  oai22 OAI22x1_ASAP7_75t_R 1 high \
  xor2 XOR2x1_ASAP7_75t_R 1 low \
  flop SDFHx1_ASAP7_75t_$flop_vt 2 low]
set tie_high [$db findMaster TIEHIx1_ASAP7_75t_$flop_vt]
set tie_low [$db findMaster TIELOx1_ASAP7_75t_$flop_vt]
if { $tie_high == "NULL" || $tie_low == "NULL" } {
  error "spares: tie cells of Vt $flop_vt not found"
}

# Refuse a master that the flow keeps out
# SDF* and ICG* are in DONT_USE_CELLS for synthesis alone.
set group_size 2
foreach {kind master_name count tie} $group_cells {
  if { [$db findMaster $master_name] == "NULL" } {
    error "spares: master $master_name not found"
  }
  foreach pattern $::env(DONT_USE_CELLS) {
    if { $pattern ni {SDF* ICG*} && [string match $pattern $master_name] } {
      error "spares: $master_name matches $pattern of DONT_USE_CELLS"
    }
  }
  incr group_size $count
}

# Count the cells of the block
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [string match TAPCELL* [$master getName]] } {
    continue
  }
  incr cells
}
set group_count [expr { max([llength $region_order], round(0.01 * $cells / $group_size)) }]

# Measure the rows of each region
set region_box [lindex [[$block findRegion MSAA] getBoundaries] 0]
set rows_area [dict create]
foreach name $region_order {
  dict set rows_area $name 0.0
}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict for {name region} $regions {
    lassign $region x0 y0 x1 y1
    set dx [expr { min($x1, [$box xMax]) - max($x0, [$box xMin]) }]
    set dy [expr { min($y1, [$box yMax]) - max($y0, [$box yMin]) }]
    if { $dx > 0 && $dy > 0 } {
      dict set rows_area $name [expr { [dict get $rows_area $name] + double($dx) * $dy }]
    }
  }
}

# Share the groups out by row area
# The shares are rounded by largest remainder, and every region takes at
# least one group.
set total_area [tcl::mathop::+ {*}[dict values $rows_area]]
set shares [dict create]
set remainders {}
set given 0
foreach name $region_order {
  set exact [expr { $group_count * [dict get $rows_area $name] / $total_area }]
  set share [expr { max(1, int($exact)) }]
  dict set shares $name $share
  incr given $share
  lappend remainders [list $name [expr { $exact - int($exact) }]]
}
foreach entry [lsort -real -decreasing -index 1 $remainders] {
  if { $given >= $group_count } {
    break
  }
  dict incr shares [lindex $entry 0]
  incr given
}

# Map the free row area in bins of 20 rows
# Macros and their halos have no rows. A bin that meets a macro is left out,
# and so is one that straddles the switched region's edge, so that no group
# is cut by the channel.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set bin_size [expr { 20 * $row_height }]
set core [$block getCoreArea]
set columns [expr { ([$core dx] + $bin_size - 1) / $bin_size }]
set free [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set line [expr { ([$box yMin] - [$core yMin]) / $bin_size }]
  for { set column [expr { ([$box xMin] - [$core xMin]) / $bin_size }] } \
      { $column < $columns && [$core xMin] + $column * $bin_size < [$box xMax] } { incr column } {
    set bin_x0 [expr { [$core xMin] + $column * $bin_size }]
    set width [expr { min($bin_x0 + $bin_size, [$box xMax]) - max($bin_x0, [$box xMin]) }]
    dict incr free "$column $line" [expr { $width * $row_height }]
  }
}
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] || [[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set column [expr { (([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $bin_size }]
  set line [expr { (([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $bin_size }]
  if { [dict exists $free "$column $line"] } {
    dict incr free "$column $line" [expr { -[$box getDX] * [$box getDY] }]
  }
}
foreach key [dict keys $free] {
  lassign $key column line
  set x0 [expr { [$core xMin] + $column * $bin_size }]
  set y0 [expr { [$core yMin] + $line * $bin_size }]
  set inside [expr { $x0 >= [$region_box xMin] && $x0 + $bin_size <= [$region_box xMax]
    && $y0 >= [$region_box yMin] && $y0 + $bin_size <= [$region_box yMax] }]
  set outside [expr { $x0 + $bin_size <= [$region_box xMin] || $x0 >= [$region_box xMax]
    || $y0 + $bin_size <= [$region_box yMin] || $y0 >= [$region_box yMax] }]
  if { !$inside && !$outside } {
    dict unset free $key
  }
}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  foreach key [dict keys $free] {
    lassign $key column line
    set x0 [expr { [$core xMin] + $column * $bin_size }]
    set y0 [expr { [$core yMin] + $line * $bin_size }]
    if { $x0 < [$box xMax] && $x0 + $bin_size > [$box xMin] && $y0 < [$box yMax] && $y0 + $bin_size > [$box yMin] } {
      dict unset free $key
    }
  }
}

# Cut a box into parts of equal area, halving the longer side
proc spares_split { box count } {
  if { $count == 1 } {
    return [list $box]
  }
  lassign $box x0 y0 x1 y1
  set lower [expr { $count / 2 }]
  if { $x1 - $x0 >= $y1 - $y0 } {
    set cut [expr { $x0 + ($x1 - $x0) * $lower / $count }]
    return [concat [spares_split [list $x0 $y0 $cut $y1] $lower] \
      [spares_split [list $cut $y0 $x1 $y1] [expr { $count - $lower }]]]
  }
  set cut [expr { $y0 + ($y1 - $y0) * $lower / $count }]
  return [concat [spares_split [list $x0 $y0 $x1 $cut] $lower] \
    [spares_split [list $x0 $cut $x1 $y1] [expr { $count - $lower }]]]
}

# Give each bin to the smallest region box that holds its centre
# The south area thus keeps the part of band 3's box that it overlaps.
set owners [dict create]
foreach key [dict keys $free] {
  lassign $key column line
  set x [expr { [$core xMin] + $column * $bin_size + $bin_size / 2 }]
  set y [expr { [$core yMin] + $line * $bin_size + $bin_size / 2 }]
  set smallest 0
  dict for {name region} $regions {
    lassign $region x0 y0 x1 y1
    set area [expr { double($x1 - $x0) * ($y1 - $y0) }]
    if { $x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1 && ($smallest == 0 || $area < $smallest) } {
      dict set owners $key $name
      set smallest $area
    }
  }
}

# Choose a spot for each group
# Each part of a region takes the bin nearest its centre that has room for
# twice the group, then such a bin anywhere in the region, and then the
# region's freest bin. A chosen bin and its neighbours are taken.
set group_width 0
foreach {kind master_name count tie} $group_cells {
  incr group_width [expr { $count * [[$db findMaster $master_name] getWidth] }]
}
incr group_width [expr { [$tie_high getWidth] + [$tie_low getWidth] }]
set room_needed [expr { 2 * $group_width * $row_height }]
set spots [dict create]
set taken [dict create]
foreach name $region_order {
  set region_bounds [lrange [dict get $regions $name] 0 3]
  foreach part [spares_split $region_bounds [dict get $shares $name]] {
    set best ""
    foreach {bounds needed} [list $part $room_needed $region_bounds $room_needed $region_bounds 1] {
      lassign $bounds x0 y0 x1 y1
      set centre_x [expr { ($x0 + $x1) / 2 }]
      set centre_y [expr { ($y0 + $y1) / 2 }]
      set best_score ""
      dict for {key room} $free {
        lassign $key column line
        set x [expr { [$core xMin] + $column * $bin_size + $bin_size / 2 }]
        set y [expr { [$core yMin] + $line * $bin_size + $bin_size / 2 }]
        if { $x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1 || $room < $needed
             || ![dict exists $owners $key] || [dict get $owners $key] != $name || [dict exists $taken $key] } {
          continue
        }
        set score [expr { $needed > 1 ? abs($x - $centre_x) + abs($y - $centre_y) : -$room }]
        if { $best_score == "" || $score < $best_score } {
          set best $key
          set best_score $score
        }
      }
      if { $best != "" } {
        break
      }
    }
    if { $best == "" } {
      error "spares: no free bin left in region $name"
    }
    dict lappend spots $name $best
    lassign $best column line
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        dict set taken "[expr { $column + $dx }] [expr { $line + $dy }]" 1
      }
    }
  }
}

# Find the supplies and clocks
set supplies [dict create]
foreach net_name {VDD VDD_MSAA VSS} {
  set net [$block findNet $net_name]
  if { $net == "NULL" } {
    error "spares: supply net $net_name not found"
  }
  dict set supplies $net_name $net
}
set gclk_net [[$block findBTerm gclk] getNet]
set msaa_gate [$block findInst u_gate_msaa.u_cell]
if { $gclk_net == "NULL" || $msaa_gate == "NULL" || [[$msaa_gate findITerm GCLK] getNet] == "NULL" } {
  error "spares: the gclk net or the output of u_gate_msaa.u_cell is missing"
}
set msaa_clock [[$msaa_gate findITerm GCLK] getNet]
set msaa_group [$block findGroup MSAA]

# Lay out a group along the rows of its bin
# The cells are set side by side from the bin's south-west corner, row by
# row, in the orientation of each row. Detailed placement legalizes them
# among the cells already there.
proc spares_slots { block key widths core bin_size } {
  lassign $key column line
  set x0 [expr { [$core xMin] + $column * $bin_size }]
  set y0 [expr { [$core yMin] + $line * $bin_size }]
  set segments {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMin] < $y0 || [$box yMin] >= $y0 + $bin_size || [$box xMax] <= $x0 || [$box xMin] >= $x0 + $bin_size } {
      continue
    }
    set site [[$row getSite] getWidth]
    set start [expr { max([$box xMin], $x0) }]
    set start [expr { [$box xMin] + (($start - [$box xMin] + $site - 1) / $site) * $site }]
    lappend segments [list [$box yMin] $start [expr { min([$box xMax], $x0 + $bin_size) }] [$row getOrient]]
  }
  set slots {}
  foreach segment [lsort -integer -index 0 $segments] {
    lassign $segment y x x1 orient
    while { [llength $slots] < [llength $widths] && $x + [lindex $widths [llength $slots]] <= $x1 } {
      lappend slots [list $x $y $orient]
      incr x [lindex $widths [expr { [llength $slots] - 1 }]]
    }
  }
  if { [llength $slots] < [llength $widths] } {
    error "spares: the rows of bin $key hold only [llength $slots] of [llength $widths] cells"
  }
  return $slots
}

# Make the groups
set counts [dict create]
dict for {name keys} $spots {
  set switched [expr { $name == "switched" }]
  set power [dict get $supplies [expr { $switched ? "VDD_MSAA" : "VDD" }]]
  set group_index 0
  foreach key $keys {
    set prefix spare_${name}_$group_index

    # Create the tie cells and their nets
    set ties [dict create]
    set members {}
    foreach {tie master port} [list high $tie_high H low $tie_low L] {
      set inst [odb::dbInst_create $block $master ${prefix}_tie$tie]
      set net [odb::dbNet_create $block ${prefix}_$tie]
      [$inst findITerm $port] connect $net
      dict set ties $tie $net
      lappend members $inst
      dict incr counts "$name tie$tie"
    }

    # Create the gates and flops with their inputs tied
    foreach {kind master_name count tie} $group_cells {
      for { set copy 0 } { $copy < $count } { incr copy } {
        set inst [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_${kind}_$copy]
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if { [$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] != "INPUT" } {
            continue
          }
          if { $kind == "flop" && [$mterm getName] == "CLK" } {
            $iterm connect [expr { $switched ? $msaa_clock : $gclk_net }]
          } else {
            $iterm connect [dict get $ties $tie]
          }
        }
        lappend members $inst
        dict incr counts "$name $kind"
      }
    }

    # Place, power and fence the group
    set widths [lmap inst $members { [$inst getMaster] getWidth }]
    foreach inst $members slot [spares_slots $block $key $widths $core $bin_size] {
      lassign $slot x y orient
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if { $type == "POWER" } {
          $iterm connect $power
        } elseif { $type == "GROUND" } {
          $iterm connect [dict get $supplies VSS]
        }
      }
      if { $switched } {
        $msaa_group addInst $inst
      }
    }
    set first [[lindex $members 0] getBBox]
    puts [format "spares: %s at (%.2f, %.2f) um, %d cells" $prefix [expr { double([$first xMin]) / $dbu }] \
      [expr { double([$first yMin]) / $dbu }] [llength $members]]

    # Keep the gates and ties from repair
    # A dont_touch flop stops the tree builder (ODB-0370) when it moves the
    # clock pin, so the flops stay free.
    foreach inst $members {
      if { ![string match SDF* [[$inst getMaster] getName]] } {
        $inst setDoNotTouch 1
      }
    }
    incr group_index
  }
}

# Report the groups
set spare_cells 0
foreach name $region_order {
  set line {}
  set region_cells 0
  foreach kind [concat {tiehigh tielow} [lmap {kind master count tie} $group_cells { set kind }]] {
    set count [dict get $counts "$name $kind"]
    incr region_cells $count
    lappend line "$count $kind"
  }
  incr spare_cells $region_cells
  puts [format "spares: %-8s %2d groups, %3d cells (%s)" $name [dict get $shares $name] $region_cells [join $line {, }]]
}
puts [format "spares: %d groups, %d cells, %.2f %% of %d cells" [tcl::mathop::+ {*}[dict values $shares]] $spare_cells \
  [expr { 100.0 * $spare_cells / $cells }] $cells]
