# Afton-TBU clock tree preparation

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the gclk root
set root [$block findBTerm gclk]
if { $root == "NULL" } {
  error "clock tree: port gclk not found"
}
set root_box [[lindex [$root getBPins] 0] getBBox]
set root_x [expr { ([$root_box xMin] + [$root_box xMax]) / 2 }]
set root_y [expr { ([$root_box yMin] + [$root_box yMax]) / 2 }]
puts [format "clock tree: gclk root at (%.2f, %.2f) um" \
  [expr { double($root_x) / $dbu }] [expr { double($root_y) / $dbu }]]

# Place the root clock gates beside the root
# The gates stand in a column just inside the core, one row apart, so that
# every gated branch starts within a few microns of the root. Detailed
# placement below legalizes them and the cells that they push aside.
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set gate_x [expr { [$core xMin] + round(2.0 * $dbu) }]
set offset -1
foreach name {u_gate_merge u_gate_flush u_gate_msaa} {
  set gate [$block findInst $name.u_cell]
  if { $gate == "NULL" } {
    error "clock tree: root gate $name.u_cell not found"
  }
  set gate_y [expr { $root_y + $offset * $row_height - $row_height / 2 }]
  set gate_y [expr { [$core yMin] + (($gate_y - [$core yMin]) / $row_height) * $row_height }]
  $gate setLocation $gate_x $gate_y
  $gate setPlacementStatus PLACED
  incr offset
}
# Put the domain clock enable register beside its gate
# Its terms come from registers up to 110 um away and have a whole cycle to
# arrive, while the gate's enable input has only the early clock of the
# root.
set enable_register ""
foreach inst [$block getInsts] {
  if { [string match msaa_clock_enable* [$inst getName]] && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]] } {
    set enable_register $inst
  }
}
if { $enable_register == "" } {
  error "clock tree: register msaa_clock_enable not found"
}
set gate_box [[$block findInst u_gate_msaa.u_cell] getBBox]
$enable_register setLocation [$gate_box xMax] [$gate_box yMin]
$enable_register setPlacementStatus PLACED
detailed_placement
set box [$enable_register getBBox]
puts [format "clock tree: %s %.2f um from u_gate_msaa" [$enable_register getName] \
  [expr { (abs([$box xMin] - [$gate_box xMax]) + abs([$box yMin] - [$gate_box yMin])) / double($dbu) }]]
foreach name {u_gate_merge u_gate_flush u_gate_msaa} {
  set box [[$block findInst $name.u_cell] getBBox]
  set distance [expr { hypot(([$box xMin] + [$box xMax]) / 2 - $root_x,
    ([$box yMin] + [$box yMax]) / 2 - $root_y) / $dbu }]
  puts [format "clock tree: %s %.2f um from the root" $name $distance]
  if { $distance > 10.0 } {
    error "clock tree: $name is more than 10 um from the gclk root"
  }
}

# Take the SRAM clock pins off the clock nets
# The tree builder would put the macros on a tree of their own, clocked well
# ahead of the registers. Their pins are connected to the nearest leaf of the
# register tree once the tree is built.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set iterm [$inst findITerm clk]
  if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
    error "clock tree: macro [$inst getName] has no connected clk pin"
  }
  lappend ::sram_clock_pins [list [$inst getName] [[$iterm getNet] getName]]
  $iterm disconnect
}
puts "clock tree: [llength $::sram_clock_pins] SRAM clock pins held back"

# Estimate wires as the routed block extracts them
# The platform's estimate read the first routed block's worst setup paths
# 60 ps optimistic, most of it from via resistance that a per-layer value
# leaves out.
source $::env(TBU_HOME)/flow/wire_rc.tcl

# Lift the region for the tree builder
# The tree builder places buffers without regard to the region, and the
# legalizer that follows it cannot move one out of the region's middle
# (DPL-0036), whatever the region's type. flow/post_cts.tcl makes the region
# again with the same box and members, sorts the buffers and legalizes.
set group [$block findGroup MSAA]
set region [$group getRegion]
set box [lindex [$region getBoundaries] 0]
set ::msaa_region_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
set ::msaa_members [$group getInsts]
foreach inst $::msaa_members {
  $group removeInst $inst
}
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region
puts "clock tree: region MSAA lifted, [llength $::msaa_members] members kept aside"
