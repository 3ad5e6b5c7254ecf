# Afton-TBU outline and switched region

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_lines {}

# Measure the synthesized netlist
set cell_area 0.0
set macro_area 0.0
set msaa_cell_area 0.0
set extension_macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    if { [string match "u_msaa/*" [$inst getName]] } {
      lappend extension_macros $inst
    }
  } else {
    set cell_area [expr { $cell_area + $area }]
    if { [string match "u_msaa/*" [$inst getName]] } {
      set msaa_cell_area [expr { $msaa_cell_area + $area }]
    }
  }
}
if { $cell_area == 0.0 || $macro_area == 0.0 } {
  error "floorplan: the netlist has no cells or no macros"
}

# Find the placement site
set site NULL
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if { $found != "NULL" } {
    set site $found
  }
}
if { $site == "NULL" } {
  error "floorplan: site $::env(PLACE_SITE) not found"
}
set site_width [$site getWidth]
set row_height [$site getHeight]

# Derive the core from the area at the starting utilization
set utilization [expr { $::env(CORE_UTILIZATION) / 100.0 }]
set aspect $::env(CORE_ASPECT_RATIO)
set core_target [expr { ($cell_area + $macro_area) / $utilization }]
set width_target [expr { sqrt($core_target / $aspect) }]
set height_target [expr { $width_target * $aspect }]

# Snap the width to whole sites and the height to an even number of rows
# An even row count keeps the south and north rails on the same net.
set sites [expr { int(ceil($width_target * $dbu / $site_width)) }]
set rows [expr { int(ceil($height_target * $dbu / $row_height)) }]
incr rows [expr { $rows % 2 }]

# Keep the frozen outline
# The outline was fixed at RTL freeze, and later RTL changes must not move the
# die, so the core keeps its sites and rows and the starting utilization
# follows the netlist.
if { [info exists ::env(CORE_SITES_ROWS)] && $::env(CORE_SITES_ROWS) != "" } {
  lappend report_lines [format "core at the target            %10d sites x %d rows" $sites $rows]
  lassign $::env(CORE_SITES_ROWS) sites rows
  if { $rows % 2 != 0 } {
    error "floorplan: CORE_SITES_ROWS gives $rows rows, the rails need an even count"
  }
}
set core_width [expr { $sites * $site_width }]
set core_height [expr { $rows * $row_height }]

# Keep the margin on the same grid
set margin_x [expr { round($::env(CORE_MARGIN) * $dbu / $site_width) * $site_width }]
set margin_y [expr { round($::env(CORE_MARGIN) * $dbu / $row_height) * $row_height }]
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr { $core_x0 + $core_width }]
set core_y1 [expr { $core_y0 + $core_height }]
set die_x1 [expr { $core_x1 + $margin_x }]
set die_y1 [expr { $core_y1 + $margin_y }]

proc microns { value dbu } {
  return [format %.3f [expr { double($value) / $dbu }]]
}

set core_um2 [expr { double($core_width) * $core_height / ($dbu * $dbu) }]
set die_um2 [expr { double($die_x1) * $die_y1 / ($dbu * $dbu) }]
lappend report_lines \
  [format "standard cells at synthesis   %10.1f um2" $cell_area] \
  [format "macros                        %10.1f um2" $macro_area] \
  [format "target utilization            %10.1f %%" $::env(CORE_UTILIZATION)] \
  [format "core target                   %10.1f um2, %.2f x %.2f um at %.2f:1" \
    $core_target $width_target $height_target $aspect] \
  [format "core snapped                  %10.1f um2, %s x %s um, %d sites x %d rows" \
    $core_um2 [microns $core_width $dbu] [microns $core_height $dbu] $sites $rows] \
  [format "die                           %10.1f um2, %s x %s um, margin %s x %s um" \
    $die_um2 [microns $die_x1 $dbu] [microns $die_y1 $dbu] [microns $margin_x $dbu] [microns $margin_y $dbu]] \
  [format "utilization of snapped core   %10.1f %%" \
    [expr { 100.0 * ($cell_area + $macro_area) / $core_um2 }]]

# Hand the outline to the stock floorplan step
# The stock sizing from CORE_UTILIZATION would not snap the height to whole
# row pairs, so the derived outline replaces it.
set ::env(DIE_AREA) "0 0 [microns $die_x1 $dbu] [microns $die_y1 $dbu]"
set ::env(CORE_AREA) \
  "[microns $core_x0 $dbu] [microns $core_y0 $dbu] [microns $core_x1 $dbu] [microns $core_y1 $dbu]"
unset ::env(CORE_UTILIZATION)

# Size the switched region
# It spans the north three quarters of the east edge and holds the cells of
# u_msaa at the block's utilization, plus both extension macros with halos.
# It is never narrower than an extension macro with its halos.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set extension_area 0.0
set extension_width 0
foreach inst $extension_macros {
  set master [$inst getMaster]
  set extension_area [expr { $extension_area
    + ([$master getWidth] / double($dbu) + 2 * $halo_x)
    * ([$master getHeight] / double($dbu) + 2 * $halo_y) }]
  set extension_width [expr { max($extension_width, [$master getWidth] + round(2 * $halo_x * $dbu)) }]
}
set region_rows [expr { int(round(0.75 * $rows)) }]
set region_height [expr { $region_rows * $row_height }]
set region_target [expr { $msaa_cell_area / $utilization + $extension_area }]
set region_sites [expr { int(ceil(max($region_target * $dbu * $dbu / $region_height,
  $extension_width) / $site_width)) }]
set region_x0 [expr { $core_x1 - $region_sites * $site_width }]
set region_y0 [expr { $core_y1 - $region_height }]
set region_um2 [expr { double($region_sites) * $site_width * $region_height / ($dbu * $dbu) }]
lappend report_lines \
  [format "u_msaa cells at synthesis     %10.1f um2" $msaa_cell_area] \
  [format "extension macros with halos   %10.1f um2" $extension_area] \
  [format "switched region               %10.1f um2, %s x %s um, from (%s, %s) to (%s, %s)" \
    $region_um2 [microns [expr { $core_x1 - $region_x0 }] $dbu] [microns $region_height $dbu] \
    [microns $region_x0 $dbu] [microns $region_y0 $dbu] [microns $core_x1 $dbu] [microns $core_y1 $dbu]] \
  [format "cell utilization in region    %10.1f %%" \
    [expr { 100.0 * $msaa_cell_area / ($region_um2 - $extension_area) }]]

# Fence u_msaa into the region
# The region is exclusive, so no always-on cell can be placed inside it.
set region [odb::dbRegion_create $block MSAA]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $region_x0 $region_y0 $core_x1 $core_y1
set group [odb::dbGroup_create $region MSAA]
set members 0
foreach inst [$block getInsts] {
  if { [string match "u_msaa/*" [$inst getName]] } {
    $group addInst $inst
    incr members
  }
}
if { $members == 0 } {
  error "floorplan: no instance of u_msaa found"
}
lappend report_lines [format "instances in region MSAA      %10d" $members]

# Report the derivation
set report [open $::env(REPORTS_DIR)/2_1_floorplan_outline.rpt w]
foreach line $report_lines {
  puts "floorplan: $line"
  puts $report $line
}
close $report
