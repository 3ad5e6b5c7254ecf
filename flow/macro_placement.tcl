# Afton-TBU macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Find the switched region
set region [$block findRegion MSAA]
if { $region == "NULL" } {
  error "macro placement: region MSAA not found"
}
set region_box [lindex [$region getBoundaries] 0]
set region_x0 [$region_box xMin]
set region_y0 [$region_box yMin]

# Find the macros by master and bank number
set color [dict create]
set meta [dict create]
set extension [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  switch [[$inst getMaster] getName] {
    fakeram_256x64 {
      if { [regexp {color_ram(\d+)} $name -> bank] } {
        dict set color $bank $inst
      }
    }
    fakeram7_256x32 {
      if { [regexp {meta_ram(\d+)} $name -> bank] } {
        dict set meta $bank $inst
      }
    }
    fakeram7_128x64 {
      if { [regexp {extension_ram(\d+)} $name -> bank] } {
        dict set extension $bank $inst
      }
    }
  }
}
if { [lsort -integer [dict keys $color]] != {0 1 2 3}
  || [lsort -integer [dict keys $meta]] != {0 1 2 3}
  || [lsort -integer [dict keys $extension]] != {0 1} } {
  error "macro placement: expected color and meta macros 0 to 3 and extension\
    macros 0 and 1, found color {[dict keys $color]} meta {[dict keys $meta]}\
    extension {[dict keys $extension]}"
}

proc snap { value grid origin {direction floor} } {
  set steps [tcl::mathfunc::$direction [expr { double($value - $origin) / $grid }]]
  return [expr { $origin + int($steps) * $grid }]
}

proc microns { value dbu } {
  return [format %.3f [expr { double($value) / $dbu }]]
}

# Set the band pitch
# Four bands fill the core from the north edge, each about BANK_PITCH tall.
# A shorter core packs them closer, since the macros have no pins on their
# north and south edges.
set color_master [[dict get $color 0] getMaster]
set meta_master [[dict get $meta 0] getMaster]
set macro_height [$color_master getHeight]
set pitch [expr { min(round($::env(BANK_PITCH) * $dbu), ($core_y1 - $core_y0) / 4) }]
set pitch [expr { int($pitch / $row_height) * $row_height }]
set keepout [expr { round([lindex $::env(MACRO_PLACE_HALO) 0] * $dbu) }]
if { $pitch < $macro_height } {
  error "macro placement: band pitch [microns $pitch $dbu] um is shorter than a macro"
}

proc logic_area { block patterns } {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] } {
      continue
    }
    foreach pattern $patterns {
      if { [string match $pattern [$inst getName]] } {
        set area [expr { $area + double([$master getWidth]) * [$master getHeight] }]
        break
      }
    }
  }
  return $area
}

# Measure the lane and flush logic
# A lane holds its bank's merge lane, arbiter and valid map in one band. The
# flush column holds the flush stage over the full height.
set utilization [expr { $::env(CORE_UTILIZATION) / 100.0 }]
set lane_area 0.0
foreach bank {0 1 2 3} {
  set patterns {}
  foreach pattern $::env(BANK_LOGIC) {
    lappend patterns [format $pattern $bank]
  }
  set lane_area [expr { max($lane_area, [logic_area $block $patterns]) }]
}
set flush_area [logic_area $block $::env(FLUSH_LOGIC)]
set lane_need [expr { $lane_area / $utilization / $pitch + 2 * $keepout }]
set flush_need [expr { $flush_area / $utilization / ($core_y1 - $core_y0) + $keepout }]

# Share the width between lane and flush column
# Both get their need at the starting utilization, and any width left over
# or missing is split in the same proportion.
set color_x [snap [expr { $core_x0 + round($::env(WEST_STRIP) * $dbu) }] $site_width $core_x0 ceil]
set channel [expr { round($::env(REGION_CHANNEL) * $dbu) }]
set free [expr { $region_x0 - $channel - $color_x - [$color_master getWidth] - [$meta_master getWidth] }]
set lane_width [expr { $free * $lane_need / ($lane_need + $flush_need) }]
set lane_width [expr { max($lane_width, round($::env(MIN_LANE_WIDTH) * $dbu)) }]
set lane_width [expr { int(floor($lane_width / $site_width)) * $site_width }]

# Place the columns from the west
set meta_x [expr { $color_x + [$color_master getWidth] + $lane_width }]
set meta_x1 [expr { $meta_x + [$meta_master getWidth] }]
if { $meta_x1 + $keepout + $channel > $region_x0 } {
  error "macro placement: meta macros end at [microns $meta_x1 $dbu] um, too close\
    to the switched region at [microns $region_x0 $dbu] um"
}
set report_lines [list \
  "band pitch [microns $pitch $dbu] um" \
  "lane needs [microns [expr { round($lane_need) }] $dbu] um, flush column\
    [microns [expr { round($flush_need) }] $dbu] um, [microns $free $dbu] um free" \
  "lane [microns $lane_width $dbu] um between macros, west strip\
    [microns [expr { $color_x - $core_x0 }] $dbu] um, flush column\
    [microns [expr { $region_x0 - $channel - $meta_x1 }] $dbu] um"]

# Place each bank in its band
# The color macro is mirrored so that its pins face east and the meta macro
# keeps its pins on the west, so both open onto the lane.
foreach bank {0 1 2 3} {
  set band_top [expr { $core_y1 - $bank * $pitch }]
  set y [expr { $band_top - ($pitch - $macro_height) / 2 - $macro_height }]
  set y [snap $y $row_height $core_y0]
  set color_inst [dict get $color $bank]
  set meta_inst [dict get $meta $bank]
  place_macro -macro_name [$color_inst getName] -orientation MY \
    -location [list [microns $color_x $dbu] [microns $y $dbu]]
  place_macro -macro_name [$meta_inst getName] -orientation R0 \
    -location [list [microns $meta_x $dbu] [microns $y $dbu]]
  lappend report_lines \
    "bank $bank: [$color_inst getName] MY and [$meta_inst getName] R0 at y [microns $y $dbu] um"
}

# Place the extension macros flush with the east edge
# Each sits at the middle of one half of the region, pins facing west.
set region_height [expr { $core_y1 - $region_y0 }]
foreach index {0 1} {
  set inst [dict get $extension $index]
  set master [$inst getMaster]
  set middle [expr { $core_y1 - (2 * $index + 1) * $region_height / 4 }]
  set y [snap [expr { $middle - [$master getHeight] / 2 }] $row_height $core_y0]
  set x [expr { $core_x1 - [$master getWidth] }]
  place_macro -macro_name [$inst getName] -orientation R0 \
    -location [list [microns $x $dbu] [microns $y $dbu]]
  lappend report_lines \
    "extension $index: [$inst getName] R0 at ([microns $x $dbu], [microns $y $dbu]) um"
}

# Fix the macros
foreach inst [concat [dict values $color] [dict values $meta] [dict values $extension]] {
  $inst setPlacementStatus FIRM
}

# Report the placement
set report [open $::env(REPORTS_DIR)/2_2_macro_placement.rpt w]
foreach line $report_lines {
  puts "macro placement: $line"
  puts $report $line
}
close $report
