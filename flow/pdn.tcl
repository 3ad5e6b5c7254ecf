# Power grid and bumps

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
source [file join [file dirname [info script]] supply_connect.tcl]

# Check the region's rows
# pdngen supports one rectangle a region. A row that runs across its edge gets
# the rails of one domain only. pdngen also drops the vias of any rail that
# lies on a south or north edge of the region inside the core (PDN-0195), so
# the rows inside must stop at least 0.7 um short of such an edge and the rows
# outside must not touch it.
if {[llength $::msaa_boxes] != 1} {
  error "pdn: region [$::msaa_region getName] has [llength $::msaa_boxes] rectangles, pdngen takes one"
}
set region_box [lindex $::msaa_boxes 0]
lassign $region_box rx0 ry0 rx1 ry1
set margin [expr {round(0.7 * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  set overlap [expr {[$box xMin] < $rx1 && [$box xMax] > $rx0 && [$box yMin] < $ry1 && [$box yMax] > $ry0}]
  set within [expr {[$box xMin] >= $rx0 && [$box xMax] <= $rx1 && [$box yMin] >= $ry0 && [$box yMax] <= $ry1}]
  if {$overlap && !$within} {
    error "pdn: row [$row getName] crosses the edge of region [$::msaa_region getName]"
  }
  if {$within && (($ry0 > [$core yMin] && [$box yMin] - $ry0 < $margin) || ($ry1 < [$core yMax] && $ry1 - [$box yMax] < $margin))} {
    error "pdn: row [$row getName] lies within 0.7 um of a south or north edge of region [$::msaa_region getName]"
  }
  set beside [expr {[$box xMin] < $rx1 && [$box xMax] > $rx0}]
  if {$beside && ([$box yMax] == $ry0 || [$box yMin] == $ry1)} {
    error "pdn: row [$row getName] ends on a south or north edge of region [$::msaa_region getName]"
  }
}

# Define the domains
set_voltage_domain -name CORE -power VDD -ground VSS
set_voltage_domain -name MSAA -region [$::msaa_region getName] -power VDD_MSAA -ground VSS

# Strap pattern, layer width spacing pitch offset
# Offsets count from the lower-left corner of the core, to the first strap's
# centre line. Every layer carries a ground and a power strap per pitch.
set straps {
  M5 0.120 0.072  2.16 0.54
  M6 0.288 0.096  4.32 1.08
  M7 0.544 0.160  5.40 1.35
  M8 2.000 1.000  8.00 2.00
  M9 2.000 1.000  8.00 2.00
}

# Lay the straps of one grid
# The region grid takes offsets that put its straps on the same lines as the
# core grid's, so that the ground straps of both can be joined end to end.
proc add_grid_straps {grid straps x0 y0} {
  set core [[ord::get_db_block] getCoreArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  add_pdn_stripe -grid $grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid $grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  foreach {layer width spacing pitch offset} $straps {
    if {[[[ord::get_db_tech] findLayer $layer] getDirection] == "VERTICAL"} {
      set shift [expr {$x0 - [$core xMin]}]
    } else {
      set shift [expr {$y0 - [$core yMin]}]
    }
    set pitch_dbu [expr {round($pitch * $dbu)}]
    set start [expr {round($offset * $dbu) - $shift}]
    set start [expr {$start - $pitch_dbu * int(floor(double($start) / $pitch_dbu))}]
    if {$start < round($width * $dbu)} {
      incr start $pitch_dbu
    }
    add_pdn_stripe -grid $grid -layer $layer -width $width -spacing $spacing \
      -pitch $pitch -offset [um $start]
  }
  add_pdn_connect -grid $grid -layers {M1 M2}
  add_pdn_connect -grid $grid -layers {M2 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid $grid -layers {M7 M8}
  add_pdn_connect -grid $grid -layers {M8 M9} -cut_pitch 0.114
}

# Build the core and region grids
define_pdn_grid -name core -voltage_domains CORE
add_grid_straps core $straps [$core xMin] [$core yMin]
define_pdn_grid -name msaa -voltage_domains MSAA
add_grid_straps msaa $straps $rx0 $ry0

# Join the macros' M4 pins to the M5 straps
set core_macros {}
set msaa_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[[[$inst findITerm VDD] getNet] getName] == "VDD_MSAA"} {
    lappend msaa_macros [$inst getName]
  } else {
    lappend core_macros [$inst getName]
  }
}
define_pdn_grid -macro -name core_macros -instances $core_macros -halo {2 2 2 2} -voltage_domains CORE
add_pdn_connect -grid core_macros -layers {M4 M5}
define_pdn_grid -macro -name msaa_macros -instances $msaa_macros -halo {2 2 2 2} -voltage_domains MSAA
add_pdn_connect -grid msaa_macros -layers {M4 M5}

# Build the grid now
# The bump pins are cut from the finished M9 straps, so the grid is built here
# and its definitions are then cleared, which leaves nothing for the flow's own
# pdngen call.
pdngen

# Join ground across the region edge
# pdngen keeps the region grid apart, so each ground strap on M8 and M9 is
# extended across the gap to the region's strap on the same line.
set inside {}
set outside {}
foreach swire [$::supply(VSS) getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia]} {
      continue
    }
    set layer [[$box getTechLayer] getName]
    if {$layer != "M8" && $layer != "M9"} {
      continue
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set shape [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$x > $rx0 && $x < $rx1 && $y > $ry0 && $y < $ry1} {
      lappend inside $shape
    } else {
      lappend outside $shape
    }
  }
}
set joints 0
set bridge [odb::dbSWire_create $::supply(VSS) ROUTED]
foreach shape $inside {
  lassign $shape layer x0 y0 x1 y1
  set best ""
  foreach other $outside {
    lassign $other other_layer ox0 oy0 ox1 oy1
    if {$other_layer != $layer} {
      continue
    }
    if {$layer == "M8" && $oy0 == $y0 && $oy1 == $y1 && $ox1 < $x0} {
      if {$best == "" || $ox1 > [lindex $best 2]} {
        set best [list [expr {$ox1 - ($y1 - $y0)}] $y0 [expr {$x0 + ($y1 - $y0)}] $y1]
      }
    }
    if {$layer == "M9" && $ox0 == $x0 && $ox1 == $x1 && $oy1 < $y0} {
      if {$best == "" || $oy1 > [lindex $best 3]} {
        set best [list $x0 [expr {$oy1 - ($x1 - $x0)}] $x1 [expr {$y0 + ($x1 - $x0)}]]
      }
    }
  }
  if {$best != ""} {
    lassign $best bx0 by0 bx1 by1
    odb::dbSBox_create $bridge [[ord::get_db_tech] findLayer $layer] $bx0 $by0 $bx1 $by1 STRIPE
    incr joints
  }
}
puts "pdn: $joints ground joints across the region edge"
if {$joints == 0} {
  error "pdn: the region's ground straps line up with none of the core's"
}

# Choose the bump sites
# Sites lie on a 50 um grid centred on the core. Outside the region VDD and VSS
# alternate like a chessboard. Over the region the sites carry VDD_MSAA and VSS
# alternately from the north, which keeps the region's ground current off the
# joints at its edge.
set bump_pitch 50.0
set bump_size 16.0
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set columns [expr {int(floor($core_width / $bump_pitch)) + 1}]
set rows [expr {int(floor($core_height / $bump_pitch)) + 1}]
set x_first [expr {[um [$core xMin]] + ($core_width - ($columns - 1) * $bump_pitch) / 2}]
set y_first [expr {[um [$core yMin]] + ($core_height - ($rows - 1) * $bump_pitch) / 2}]
set sites {}
set region_sites {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x [expr {$x_first + $column * $bump_pitch}]
    set y [expr {$y_first + $row * $bump_pitch}]
    if {$x * $dbu > $rx0 && $x * $dbu < $rx1 && $y * $dbu > $ry0 && $y * $dbu < $ry1} {
      lappend region_sites [list $column $row $x $y]
    } else {
      set net [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
      lappend sites [list $column $row $x $y $net 0]
    }
  }
}
set region_sites [lsort -real -decreasing -index 3 $region_sites]
set index 0
foreach site $region_sites {
  lappend sites [concat $site [expr {$index % 2 == 0 ? "VDD_MSAA" : "VSS"}] 1]
  incr index
}

# Cut the bump pins from the M9 straps
# Each pin is the part of a strap of the bump's net under the bump's 16 um
# footprint, which is taken as the pad that the package lands on.
proc add_bump {site bump_size} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign $site column row x y net
  set half [expr {$bump_size / 2}]
  set fx0 [expr {round(($x - $half) * $dbu)}]
  set fy0 [expr {round(($y - $half) * $dbu)}]
  set fx1 [expr {round(($x + $half) * $dbu)}]
  set fy1 [expr {round(($y + $half) * $dbu)}]
  set bterm [$block findBTerm $net]
  if {$bterm == "NULL"} {
    set bterm [odb::dbBTerm_create $::supply($net) $net]
    $bterm setSigType [$::supply($net) getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial
  }
  set bpin [odb::dbBPin_create $bterm]
  set layer [[ord::get_db_tech] findLayer M9]
  set count 0
  foreach swire [$::supply($net) getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] != $layer} {
        continue
      }
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      if {$centre < $fx0 || $centre > $fx1 || [$box yMax] <= $fy0 || [$box yMin] >= $fy1} {
        continue
      }
      odb::dbBox_create $bpin $layer [$box xMin] [expr {max([$box yMin], $fy0)}] \
        [$box xMax] [expr {min([$box yMax], $fy1)}]
      incr count
    }
  }
  if {$count == 0} {
    error "pdn: no $net strap on M9 under the bump at ($x, $y)"
  }
  $bpin setPlacementStatus FIRM
  puts [format "pdn: bump %d,%d at (%6.2f, %6.2f) %-8s %d straps" $column $row $x $y $net $count]
}

# Place the bumps
# Ground over the region is added after the check, so that the check proves
# the region's ground reaches the core's bumps through metal.
set msaa_bumps 0
foreach site $sites {
  set net [lindex $site 4]
  if {$net == "VDD_MSAA"} {
    incr msaa_bumps
  }
  if {$net == "VSS" && [lindex $site 5]} {
    continue
  }
  add_bump $site $bump_size
}
if {$msaa_bumps < 2} {
  error "pdn: $msaa_bumps VDD_MSAA bump(s) over the region, at least 2 are needed"
}
check_power_grid -net VSS
foreach site $sites {
  if {[lindex $site 4] == "VSS" && [lindex $site 5]} {
    add_bump $site $bump_size
  }
}

# Check every rail
foreach net {VDD VDD_MSAA VSS} {
  check_power_grid -net $net
}

# Print the bump map
set map [dict create]
foreach site $sites {
  dict set map [lindex $site 0],[lindex $site 1] [lindex $site 4]
}
puts "pdn: bump map, north at the top"
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
  set line {}
  for {set column 0} {$column < $columns} {incr column} {
    lappend line [format "%-9s" [dict get $map $column,$row]]
  }
  puts "pdn:   [join $line]"
}

# Clear the definitions
pdngen -reset
