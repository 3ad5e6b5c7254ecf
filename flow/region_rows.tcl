# Afton-TBU rows at the switched region

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set region [$block findRegion MSAA]
if { $region == "NULL" } {
  error "region rows: region MSAA not found"
}
set region_box [lindex [$region getBoundaries] 0]
set region_x0 [$region_box xMin]
set region_y0 [$region_box yMin]
set region_x1 [$region_box xMax]
set region_y1 [$region_box yMax]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# Set the channels around the region
# The always-on rows stop REGION_CHANNEL short of the region, so that their
# rails never meet the VDD_MSAA rails. pdngen drops the vias of a rail that
# lies on the region's south edge (PDN-0195), so the region's rows start at
# least 0.7 um above that edge and the rows below stop one row under it.
set channel [expr { int(ceil($::env(REGION_CHANNEL) * $dbu / $site_width)) * $site_width }]
set south_band [expr { int(ceil(0.7 * $dbu / $row_height)) * $row_height }]
set zones [list \
  [list [expr { $region_x0 - $channel }] $region_y0 $region_x0 $region_y1] \
  [list [expr { $region_x0 - $channel }] [expr { $region_y0 - $row_height }] \
    $region_x1 [expr { $region_y0 + $south_band }]]]

# Split every row that meets a channel
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set pieces [list [list [$box xMin] [$box xMax]]]
  foreach zone $zones {
    lassign $zone zone_x0 zone_y0 zone_x1 zone_y1
    if { [$box yMin] >= $zone_y1 || [$box yMax] <= $zone_y0 } {
      continue
    }
    set kept {}
    foreach piece $pieces {
      lassign $piece x0 x1
      if { $x1 <= $zone_x0 || $x0 >= $zone_x1 } {
        lappend kept $piece
        continue
      }
      if { $x0 < $zone_x0 } {
        lappend kept [list $x0 $zone_x0]
      }
      if { $x1 > $zone_x1 } {
        lappend kept [list $zone_x1 $x1]
      }
    }
    set pieces $kept
  }
  if { $pieces == [list [list [$box xMin] [$box xMax]]] } {
    continue
  }
  set name [$row getName]
  set orient [$row getOrient]
  set y [$box yMin]
  odb::dbRow_destroy $row
  set index 0
  foreach piece $pieces {
    lassign $piece x0 x1
    set sites [expr { ($x1 - $x0) / $site_width }]
    if { $sites > 0 } {
      odb::dbRow_create $block "${name}_$index" $site $x0 $y $orient HORIZONTAL $sites $site_width
      incr index
    }
  }
  incr cut
}
puts "region rows: $cut rows cut, channel [expr { double($channel) / $dbu }] um west of the region,\
  [expr { double($south_band + $row_height) / $dbu }] um across its south edge"
