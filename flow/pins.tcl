# Afton-TBU pin sides

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_y_middle [expr { ([$die yMin] + [$die yMax]) / 2.0 / $dbu }]

# Find the switched region
set region [$block findRegion MSAA]
if { $region == "NULL" } {
  error "pins: region MSAA not found"
}
set region_box [lindex [$region getBoundaries] 0]
set region_x0 [expr { [$region_box xMin] / double($dbu) }]
set region_x1 [expr { [$region_box xMax] / double($dbu) }]
set region_y0 [expr { [$region_box yMin] / double($dbu) }]
set core_y0 [expr { [[$block getCoreArea] yMin] / double($dbu) }]

# Sort the ports into groups
set groups [dict create clock {} fragment {} writeout {} power {} south {}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  if { $name in {gclk grst_n} } {
    dict lappend groups clock $name
  } elseif { [string match frag_* $name] } {
    dict lappend groups fragment $name
  } elseif { [string match out_* $name] } {
    dict lappend groups writeout $name
  } elseif { [string match msaa_power_* $name] } {
    dict lappend groups power $name
  } elseif { [string match h* $name] || [string match scan_* $name] } {
    dict lappend groups south $name
  } else {
    error "pins: port $name belongs to no edge"
  }
}
dict for {group names} $groups {
  puts "pins: [llength $names] ports in group $group"
  if { [llength $names] == 0 } {
    error "pins: group $group is empty"
  }
}

# Fragment input on the west, clock and reset at its middle
set_io_pin_constraint -region left:* -pin_names [dict get $groups fragment]
set_io_pin_constraint -group -order \
  -region [format "left:%.2f-%.2f" [expr { $die_y_middle - 2 }] [expr { $die_y_middle + 2 }]] \
  -pin_names [dict get $groups clock]

# Write-out on the east, south of the switched region
set_io_pin_constraint -pin_names [dict get $groups writeout] \
  -region [format "right:%.2f-%.2f" $core_y0 $region_y0]

# AHB-Lite, hclk and scan on the south, power control under the region
set_io_pin_constraint -pin_names [dict get $groups south] -region bottom:*
set_io_pin_constraint -pin_names [dict get $groups power] \
  -region [format "bottom:%.2f-%.2f" $region_x0 $region_x1]
