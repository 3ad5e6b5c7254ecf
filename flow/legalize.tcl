# Afton-TBU legalization around the switched region

# The detailed placer stops on the group of the exclusive region with
# DPL-0017, though the region is at 59% (first seen after global placement).
# Each side of the region edge is therefore legalized in its own pass with
# the other side held, and hard blockages in place of the region. The region
# and its group are made again afterwards, with the same box and members.

set block [ord::get_db_block]
set group [$block findGroup MSAA]
if { $group == "NULL" } {
  error "legalize: group MSAA not found"
}
set region [$group getRegion]
set region_box [lindex [$region getBoundaries] 0]
set region_coordinates [list [$region_box xMin] [$region_box yMin] [$region_box xMax] [$region_box yMax]]
lassign $region_coordinates region_x0 region_y0 region_x1 region_y1
set region_type [$region getRegionType]
set core [$block getCoreArea]
set placement_args [expr { [info exists ::env(DETAIL_PLACEMENT_ARGS)] ? $::env(DETAIL_PLACEMENT_ARGS) : {} }]
set padding $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_placement_padding -global -left $padding -right $padding

# Take the region apart
set members [$group getInsts]
foreach inst $members {
  $group removeInst $inst
}
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region
set member_names [dict create]
foreach inst $members {
  dict set member_names [$inst getName] 1
}

# Hold the cells of one side and place the other
proc legalize_side { block inside member_names blockages placement_args } {
  set held {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] != "PLACED" } {
      continue
    }
    if { [dict exists $member_names [$inst getName]] != $inside } {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  set made {}
  foreach box $blockages {
    lappend made [odb::dbBlockage_create $block {*}$box]
  }
  set failed [catch { detailed_placement {*}$placement_args } message]
  foreach blockage $made {
    odb::dbBlockage_destroy $blockage
  }
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  if { $failed } {
    error "legalize: [expr { $inside ? {region} : {always-on} }] cells: $message"
  }
}

# Place the region's cells inside it
puts "legalize: [dict size $member_names] cells of the region"
legalize_side $block 1 $member_names [list \
  [list [$core xMin] [$core yMin] $region_x0 [$core yMax]] \
  [list $region_x0 [$core yMin] [$core xMax] $region_y0]] $placement_args

# Place the always-on cells outside it
puts "legalize: always-on cells"
legalize_side $block 0 $member_names [list $region_coordinates] $placement_args

# Make the region again
set region [odb::dbRegion_create $block MSAA]
$region setRegionType $region_type
odb::dbBox_create $region {*}$region_coordinates
set group [odb::dbGroup_create $region MSAA]
foreach inst $members {
  $group addInst $inst
}
puts "legalize: region MSAA made again with [llength $members] members"
