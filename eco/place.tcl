# ECO 1 placement and clocks

proc cell_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Find a target for every new cell
# Each new cell goes to the mean of the cells on its signal nets. New cells
# next to new cells take each other's last estimate, for a few rounds.
# Clock, scan enable and reset nets are left out by their fanout.
proc place_targets { cells } {
  set new [dict create]
  foreach inst $cells {
    dict set new [$inst getName] 1
  }
  set fixed [dict create]
  set links [dict create]
  set sum_x 0.0
  set sum_y 0.0
  set anchors 0
  foreach inst $cells {
    set name [$inst getName]
    dict set fixed $name {}
    dict set links $name {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 25 } {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        set other_name [$other_inst getName]
        if { $other_name == $name } {
          continue
        }
        if { [dict exists $new $other_name] } {
          dict lappend links $name $other_name
        } elseif { [$other_inst isPlaced] } {
          lassign [cell_center $other_inst] x y
          dict lappend fixed $name [list $x $y]
          set sum_x [expr { $sum_x + $x }]
          set sum_y [expr { $sum_y + $y }]
          incr anchors
        }
      }
      foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
          set box [$pin getBBox]
          dict lappend fixed $name [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
        }
      }
    }
  }
  if { $anchors == 0 } {
    error "eco1: the new cells connect to no placed cell"
  }
  set middle [list [expr { $sum_x / $anchors }] [expr { $sum_y / $anchors }]]
  set targets [dict create]
  foreach inst $cells {
    dict set targets [$inst getName] $middle
  }
  for { set round 0 } { $round < 30 } { incr round } {
    set next [dict create]
    foreach inst $cells {
      set name [$inst getName]
      set points [dict get $fixed $name]
      foreach other [dict get $links $name] {
        lappend points [dict get $targets $other]
      }
      if { [llength $points] == 0 } {
        dict set next $name [dict get $targets $name]
        continue
      }
      set x 0.0
      set y 0.0
      foreach point $points {
        set x [expr { $x + [lindex $point 0] }]
        set y [expr { $y + [lindex $point 1] }]
      }
      dict set next $name [list [expr { $x / [llength $points] }] [expr { $y / [llength $points] }]]
    }
    set targets $next
  }
  foreach inst $cells {
    lassign [dict get $targets [$inst getName]] x y
    set master [$inst getMaster]
    $inst setLocation [expr { round($x - [$master getWidth] / 2) }] [expr { round($y - [$master getHeight] / 2) }]
    $inst setPlacementStatus PLACED
  }
  return $targets
}

# Trace a routed clock net to its port through buffers and clock gates
proc trace_clock { net } {
  set gates {}
  while { 1 } {
    if { $net == "NULL" } {
      return ""
    }
    set ports [$net getBTerms]
    if { [llength $ports] > 0 } {
      return [list [[lindex $ports 0] getName] $gates]
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      lappend gates [$inst getName]
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|HB)} $master] } {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
}

# Collect the clock leaves of the routed block
# A leaf is a net on the clock pin of a flop. Each has the port and clock
# gates above it and the mean place of its flops.
proc clock_leaves {} {
  set sinks [dict create]
  foreach inst [$::block getInsts] {
    if { [cell_kind [[$inst getMaster] getName]] != "flop" || [$inst findITerm CLK] == "NULL" } {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if { $net == "NULL" } {
      continue
    }
    dict lappend sinks [$net getName] [cell_center $inst]
  }
  set leaves [dict create]
  dict for {name points} $sinks {
    set trace [trace_clock [$::block findNet $name]]
    if { $trace == "" } {
      continue
    }
    set x 0.0
    set y 0.0
    foreach point $points {
      set x [expr { $x + [lindex $point 0] }]
      set y [expr { $y + [lindex $point 1] }]
    }
    dict set leaves $name [list $trace [list [expr { $x / [llength $points] }] [expr { $y / [llength $points] }]]]
  }
  return $leaves
}

# Find the clock that the patched synthesis gives a flop
proc patched_clock { inst } {
  set net [pin_net patched $inst CLK]
  set gates {}
  while { 1 } {
    lassign $::patched_driver($net) driver pin
    if { $driver == "port" } {
      return [list $pin $gates]
    }
    set cell $::patched_master($driver)
    if { [cell_kind $cell] == "gate" } {
      lappend gates [[block_gate [gate_key patched $driver]] getName]
      set net [pin_net patched $driver CLK]
    } elseif { [regexp {^(BUF|HB)} $cell] } {
      set net [pin_net patched $driver A]
    } else {
      error "eco1: the clock of $inst passes $cell $driver"
    }
  }
}

# Find the flops that share logic with a patched flop
proc partner_flops { inst } {
  set partners {}
  foreach direction {backward forward} {
    if { $direction == "backward" } {
      set nets [list [pin_net patched $inst D]]
    } else {
      set nets [list [pin_net patched $inst QN]]
    }
    set seen [dict create]
    for { set depth 0 } { $depth < 40 && [llength $nets] > 0 } { incr depth } {
      set next {}
      foreach net $nets {
        if { [dict exists $seen $net] } {
          continue
        }
        dict set seen $net 1
        if { $direction == "backward" } {
          if { ![info exists ::patched_driver($net)] } {
            continue
          }
          set cells [list $::patched_driver($net)]
        } else {
          set cells [expr { [info exists ::patched_loads($net)] ? $::patched_loads($net) : {} }]
        }
        foreach entry $cells {
          lassign $entry cell pin
          if { $cell == "port" } {
            continue
          }
          if { [cell_kind $::patched_master($cell)] == "flop" } {
            if { $cell != $inst } {
              lappend partners $cell
            }
            continue
          }
          if { [cell_kind $::patched_master($cell)] != "logic" } {
            continue
          }
          foreach {name pin_direction other} $::patched_pins($cell) {
            if { ($direction == "backward") == ($pin_direction != "OUTPUT") } {
              lappend next $other
            }
          }
        }
      }
      set nets $next
    }
  }
  return [lsort -unique $partners]
}

# Choose the clock leaf of a new flop
# The leaf must have the port and clock gates that synthesis gave the flop.
# Leaves that already clock a flop sharing logic with it come first, so that
# the acknowledge lands on the count's leaf, and the nearest of them wins.
proc choose_leaf { flop inst leaves targets } {
  set wanted [patched_clock $inst]
  set preferred [dict create]
  foreach partner [partner_flops $inst] {
    set register [register_name $partner]
    if { ![info exists ::block_register($register)] } {
      continue
    }
    set net [[$::block_register($register) findITerm CLK] getNet]
    if { $net != "NULL" } {
      dict set preferred [$net getName] 1
    }
  }
  lassign [dict get $targets [$flop getName]] x y
  set best ""
  set best_rank ""
  dict for {name leaf} $leaves {
    lassign $leaf trace center
    if { $trace != $wanted } {
      continue
    }
    set distance [expr { abs([lindex $center 0] - $x) + abs([lindex $center 1] - $y) }]
    set rank [list [expr { [dict exists $preferred $name] ? 0 : 1 }] $distance]
    if { $best == "" || [lindex $rank 0] < [lindex $best_rank 0]
      || ([lindex $rank 0] == [lindex $best_rank 0] && [lindex $rank 1] < [lindex $best_rank 1]) } {
      set best $name
      set best_rank $rank
    }
  }
  if { $best == "" } {
    error "eco1: no clock leaf from $wanted for [$flop getName]"
  }
  return $best
}

# Legalize the new cells in sites freed of fill
# Fill and decap cells near each target are taken out, the released cells are
# locked, and the flow's legalization places the new cells. Fill and decap
# that no new cell overlaps are then put back as they were, and the sites
# that a removed one leaves beside a new cell get fill of its flavor.
# filler_placement cannot do this, because it takes the fill that is put
# back as free space and places fill over it.
proc legalize_new_cells { cells targets } {
  set micron [$::block getDbUnitsPerMicron]
  set reach_x [expr { 3 * $micron }]
  set reach_y [expr { $micron }]
  set bin [expr { 5 * $micron }]

  # Index the fill and decap cells by place
  set fill_bins [dict create]
  foreach inst [$::block getInsts] {
    if { [[$inst getMaster] getType] != "CORE_SPACER" } {
      continue
    }
    set box [$inst getBBox]
    for { set column [expr { [$box xMin] / $bin }] } { $column <= [$box xMax] / $bin } { incr column } {
      dict lappend fill_bins "$column [expr { [$box yMin] / $bin }]" $inst
    }
  }

  # Take out the fill and decap near each new cell
  set taken [dict create]
  foreach inst $cells {
    set master [$inst getMaster]
    lassign [dict get $targets [$inst getName]] x y
    set x0 [expr { $x - [$master getWidth] / 2 - $reach_x }]
    set x1 [expr { $x + [$master getWidth] / 2 + $reach_x }]
    set y0 [expr { $y - [$master getHeight] / 2 - $reach_y }]
    set y1 [expr { $y + [$master getHeight] / 2 + $reach_y }]
    for { set column [expr { int($x0) / $bin - 1 }] } { $column <= int($x1) / $bin } { incr column } {
      for { set row [expr { int($y0) / $bin - 1 }] } { $row <= int($y1) / $bin } { incr row } {
        if { ![dict exists $fill_bins "$column $row"] } {
          continue
        }
        foreach fill [dict get $fill_bins "$column $row"] {
          set name [$fill getName]
          if { [dict exists $taken $name] } {
            continue
          }
          set box [$fill getBBox]
          if { [$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1 } {
            dict set taken $name [list [[$fill getMaster] getName] [$fill getLocation] [$fill getOrient] \
              [$fill getPlacementStatus]]
          }
        }
      }
    }
  }
  dict for {name entry} $taken {
    odb::dbInst_destroy [$::block findInst $name]
  }
  puts "eco1: [dict size $taken] fill and decap cells taken out around [llength $cells] new cells"

  # Lock the released cells and legalize
  set new [dict create]
  foreach inst $cells {
    dict set new [$inst getName] 1
  }
  set locked {}
  foreach inst [$::block getInsts] {
    if { [$inst getPlacementStatus] == "PLACED" && ![dict exists $new [$inst getName]] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  source $::env(TBU_HOME)/flow/legalize.tcl
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set worst 0
  foreach inst $cells {
    lassign [dict get $targets [$inst getName]] x y
    lassign [cell_center $inst] placed_x placed_y
    set distance [expr { abs($placed_x - $x) + abs($placed_y - $y) }]
    if { $distance > 3 * $micron } {
      puts [format "eco1: %s placed %.2f um from its target" [$inst getName] [expr { double($distance) / $micron }]]
    }
    set worst [expr { max($worst, $distance) }]
  }
  puts [format "eco1: new cells legalized at most %.2f um from their targets" [expr { double($worst) / $micron }]]

  # Put back the fill and decap that no new cell overlaps
  set boxes {}
  foreach inst $cells {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set restored 0
  set ::removed_fill {}
  dict for {name entry} $taken {
    lassign $entry cell location orient status
    set master [$::db findMaster $cell]
    lassign $location x0 y0
    set x1 [expr { $x0 + [$master getWidth] }]
    set y1 [expr { $y0 + [$master getHeight] }]
    set overlap 0
    foreach box $boxes {
      lassign $box left bottom right top
      if { $x1 > $left && $x0 < $right && $y1 > $bottom && $y0 < $top } {
        set overlap 1
        break
      }
    }
    if { $overlap } {
      lappend ::removed_fill $name
      continue
    }
    set fill [odb::dbInst_create $::block $master $name]
    $fill setOrient $orient
    $fill setLocation $x0 $y0
    $fill setPlacementStatus $status
    incr restored
  }
  puts "eco1: $restored fill and decap cells put back, [llength $::removed_fill] removed under new cells"

  # Fill the sites beside the new cells
  # Each removed cell's row span less the new cells on it is covered with
  # two-site and one-site fill of the removed cell's flavor.
  set added 0
  foreach name $::removed_fill {
    lassign [dict get $taken $name] cell location orient status
    lassign $location x0 y0
    set x1 [expr { $x0 + [[$::db findMaster $cell] getWidth] }]
    regexp {_ASAP7_75t_(R|L|SL)$} $cell -> vt
    set covers {}
    foreach box $boxes {
      lassign $box left bottom right top
      if { $bottom <= $y0 && $top > $y0 && $right > $x0 && $left < $x1 } {
        lappend covers [list $left $right]
      }
    }
    set x $x0
    foreach cover [lsort -integer -index 0 $covers] {
      lassign $cover left right
      incr added [fill_span $x [expr { min($left, $x1) }] $y0 $orient $vt]
      set x [expr { max($x, $right) }]
    }
    incr added [fill_span $x $x1 $y0 $orient $vt]
  }
  set ::added_fill $added
  puts "eco1: $added fill cells added beside the new cells"
}

proc fill_span { from to y orient vt } {
  set site_width [[[lindex [$::block getRows] 0] getSite] getWidth]
  set wide [$::db findMaster FILLER_ASAP7_75t_$vt]
  set narrow [$::db findMaster FILLERxp5_ASAP7_75t_$vt]
  set count 0
  while { $to - $from >= $site_width } {
    set master [expr { $to - $from >= 2 * $site_width ? $wide : $narrow }]
    set fill [odb::dbInst_create $::block $master "ECO1_FILL_[incr ::fill_count]"]
    $fill setOrient $orient
    $fill setLocation $from $y
    $fill setPlacementStatus PLACED
    set from [expr { $from + [$master getWidth] }]
    incr count
  }
  return $count
}

# Fill the sites of the swept gates and removed clock buffers
# A swept gate leaves its sites empty, and an empty span between cells breaks
# the well's minimum width in the layout (FIN.W.2 and WELL.W.1, found by
# sign-off on the first build of this stage). Every part of a swept gate's
# box that no cell covers once the new cells are placed gets two-site and
# one-site fill of the swept gate's own flavor, so the implant layers there
# are those of the released block.
proc fill_swept_sites { swept } {
  set rows [dict create]
  foreach entry $swept {
    lassign [lindex $entry 2] x0 y0 x1 y1
    dict set rows $y0 1
  }
  set covers [dict create]
  foreach inst [$::block getInsts] {
    if { ![$inst isPlaced] } {
      continue
    }
    set box [$inst getBBox]
    foreach y [dict keys $rows] {
      if { [$box yMin] <= $y && [$box yMax] > $y } {
        dict lappend covers $y [list [$box xMin] [$box xMax]]
      }
    }
  }
  set added 0
  set spans 0
  foreach entry $swept {
    lassign $entry name cell box orient
    lassign $box x0 y0 x1 y1
    if { ![regexp {_ASAP7_75t_(R|L|SL)$} $cell -> vt] } {
      error "eco1: swept gate $name has cell $cell of no known flavor"
    }
    set inside {}
    if { [dict exists $covers $y0] } {
      foreach cover [dict get $covers $y0] {
        lassign $cover left right
        if { $right > $x0 && $left < $x1 } {
          lappend inside $cover
        }
      }
    }
    set x $x0
    foreach cover [lsort -integer -index 0 $inside] {
      lassign $cover left right
      if { min($left, $x1) > $x } {
        incr added [fill_span $x [expr { min($left, $x1) }] $y0 $orient $vt]
        incr spans
      }
      set x [expr { max($x, $right) }]
    }
    if { $x1 > $x } {
      incr added [fill_span $x $x1 $y0 $orient $vt]
      incr spans
    }
  }
  puts "eco1: $added fill cells added in $spans empty spans of [llength $swept] swept gates"
  return $added
}

# Find the empty spans of the rows
# Every row is walked from end to end, and each span that no placed cell
# covers is listed as {y x0 x1} in database units. The stage compares the
# list with that of the released block, which has empty spans only at the
# edges of macros' halos and blockages, and stops on any new one.
proc empty_row_spans {} {
  set row_height 0
  set rows {}
  foreach row [$::block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax]]
    set row_height [expr { [$box yMax] - [$box yMin] }]
  }
  set by_row [dict create]
  foreach inst [$::block getInsts] {
    if { ![$inst isPlaced] } {
      continue
    }
    set box [$inst getBBox]
    if { [$box yMax] - [$box yMin] == $row_height } {
      dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax]]
      continue
    }
    foreach row $rows {
      set y [lindex $row 0]
      if { [$box yMin] <= $y && [$box yMax] > $y } {
        dict lappend by_row $y [list [$box xMin] [$box xMax]]
      }
    }
  }
  set found {}
  foreach row $rows {
    lassign $row y x0 x1
    set inside {}
    if { [dict exists $by_row $y] } {
      foreach cover [dict get $by_row $y] {
        lassign $cover left right
        if { $right > $x0 && $left < $x1 } {
          lappend inside $cover
        }
      }
    }
    set x $x0
    foreach cover [lsort -integer -index 0 $inside] {
      lassign $cover left right
      if { $left > $x } {
        lappend found [list $y $x $left]
      }
      set x [expr { max($x, $right) }]
    }
    if { $x1 > $x } {
      lappend found [list $y $x $x1]
    }
  }
  return $found
}

# Stop on empty spans that the released block did not have
proc check_empty_spans { released label } {
  set known [dict create]
  foreach span $released {
    dict set known $span 1
  }
  set new {}
  foreach span [empty_row_spans] {
    if { ![dict exists $known $span] } {
      lappend new $span
    }
  }
  set micron [$::block getDbUnitsPerMicron]
  foreach span [lrange $new 0 19] {
    lassign $span y x0 x1
    puts [format "eco1: empty span at y %.3f from x %.3f to %.3f um" \
      [expr { double($y) / $micron }] [expr { double($x0) / $micron }] [expr { double($x1) / $micron }]]
  }
  if { [llength $new] > 0 } {
    error "eco1: $label: [llength $new] empty row spans that the released block does not have"
  }
  puts "eco1: $label: no empty row span beyond the released block's [llength $released]"
}
