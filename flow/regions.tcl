# Afton-TBU clock regions

# Find the clock regions of the floorplan
# Each region is a box and a tap point, in database units, found from the
# core, the macros and the switched region. The box of bank band 3 and that
# of the south area overlap, since the sequencer and the crossings sit in the
# lane and flush columns south of the band's middle. The switched region's box
# is passed in where the region has been lifted for the tree builder.
proc tbu_regions { block {switched_box {}} } {
  set core [$block getCoreArea]
  set core_x0 [$core xMin]
  set core_y0 [$core yMin]
  set core_x1 [$core xMax]
  set core_y1 [$core yMax]

  # Read the macros by bank
  set color [dict create]
  set meta [dict create]
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    if { [regexp {^u_color_ram(\d)\.} [$inst getName] -> bank] } {
      dict set color $bank [$inst getBBox]
    } elseif { [regexp {^u_meta_ram(\d)\.} [$inst getName] -> bank] } {
      dict set meta $bank [$inst getBBox]
    }
  }
  if { [lsort [dict keys $color]] != {0 1 2 3} || [lsort [dict keys $meta]] != {0 1 2 3} } {
    error "regions: expected color and meta macros of banks 0 to 3"
  }

  # Read the switched region
  if { $switched_box == {} } {
    set region [$block findRegion MSAA]
    if { $region == "NULL" } {
      error "regions: region MSAA not found"
    }
    set box [lindex [$region getBoundaries] 0]
    set switched_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lassign $switched_box switched_x0 switched_y0 switched_x1 switched_y1

  # Take the columns from bank 0
  set color_x0 [[dict get $color 0] xMin]
  set color_x1 [[dict get $color 0] xMax]
  set meta_x0 [[dict get $meta 0] xMin]
  set meta_x1 [[dict get $meta 0] xMax]
  set lane_x [expr { ($color_x1 + $meta_x0) / 2 }]
  set middle_y [expr { ($core_y0 + $core_y1) / 2 }]

  set regions [dict create]
  dict set regions west [list $core_x0 $core_y0 $color_x0 $core_y1 \
    [expr { ($core_x0 + $color_x0) / 2 }] $middle_y]

  # Split the bands halfway between the macro rows
  foreach bank {0 1 2 3} {
    set box [dict get $meta $bank]
    set top [expr { $bank == 0 ? $core_y1 : ([[dict get $meta [expr { $bank - 1 }]] yMin] + [$box yMax]) / 2 }]
    set bottom [expr { $bank == 3 ? $core_y0 : ([[dict get $meta [expr { $bank + 1 }]] yMax] + [$box yMin]) / 2 }]
    dict set regions band$bank [list $color_x0 $bottom $meta_x1 $top \
      $lane_x [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }

  dict set regions flush [list $meta_x1 $core_y0 $switched_x0 $core_y1 \
    [expr { ($meta_x1 + $switched_x0) / 2 }] $middle_y]
  dict set regions writeout [list $switched_x0 $core_y0 $core_x1 $switched_y0 \
    [expr { ($switched_x0 + $core_x1) / 2 }] [expr { ($core_y0 + $switched_y0) / 2 }]]

  # Tap the switched region on the always-on side of its west edge
  dict set regions switched [list $switched_x0 $switched_y0 $switched_x1 $switched_y1 \
    [expr { $switched_x0 - [$block getDbUnitsPerMicron] }] [expr { ($switched_y0 + $switched_y1) / 2 }]]

  set band3_middle [expr { ([[dict get $meta 3] yMin] + [[dict get $meta 3] yMax]) / 2 }]
  dict set regions south [list $color_x1 $core_y0 $switched_x0 $band3_middle \
    [expr { ($color_x1 + $switched_x0) / 2 }] [expr { ($core_y0 + $band3_middle) / 2 }]]
  return $regions
}

# Report the regions
proc tbu_report_regions { regions dbu } {
  dict for {name region} $regions {
    lassign $region x0 y0 x1 y1 tap_x tap_y
    puts [format "regions: %-8s (%6.2f, %6.2f) to (%6.2f, %6.2f) um, tap at (%6.2f, %6.2f) um" $name \
      [expr { double($x0) / $dbu }] [expr { double($y0) / $dbu }] [expr { double($x1) / $dbu }] \
      [expr { double($y1) / $dbu }] [expr { double($tap_x) / $dbu }] [expr { double($tap_y) / $dbu }]]
  }
}
