# Afton-TBU region membership of new cells

set block [ord::get_db_block]
set group [$block findGroup MSAA]
if { $group == "NULL" } {
  error "region cells: group MSAA not found"
}

# Add new cells that serve the switched region to its group
# Tie cells and buffers made after the floorplan join no group, and the
# placer would keep them outside the exclusive region. A cell joins when each
# of its loads is a member or a clamp input, and either its driver is a
# member or it already lies in the region. The pass repeats so that chains of
# new buffers join too.
set region_box [lindex [[$group getRegion] getBoundaries] 0]
set joined 0
set added 1
while { $added > 0 } {
  set added 0
  foreach inst [$block getInsts] {
    if { [$inst getGroup] != "NULL" || [[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    set touches [expr { [$inst isPlaced] && $x > [$region_box xMin] && $x < [$region_box xMax]
      && $y > [$region_box yMin] && $y < [$region_box yMax] }]
    set loads 0
    set serves_outside 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
        continue
      }
      if { [$iterm getIoType] != "OUTPUT" } {
        set driver [$net getFirstOutput]
        if { $driver != "NULL" && [[$driver getInst] getGroup] == $group } {
          set touches 1
        }
        continue
      }
      if { [llength [$net getBTerms]] > 0 } {
        set serves_outside 1
        break
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if { $other_inst == $inst } {
          continue
        }
        if { [$other_inst getGroup] == $group } {
          incr loads
        } elseif { ![string match $::env(CLAMP_CELLS) [$other_inst getName]] } {
          set serves_outside 1
          break
        }
      }
      if { $serves_outside } {
        break
      }
    }
    if { $touches && $loads > 0 && !$serves_outside } {
      $group addInst $inst
      incr added
    }
  }
  incr joined $added
}
puts "region cells: $joined cells joined group MSAA"

# Move the cells on the wrong side of the region edge
# Only these cells move, so the rest of the placement keeps its timing. An
# outside cell found inside goes just west of the channel or south of the
# region, whichever is nearer, and a member found outside goes to the nearest
# point of the region. Detailed placement then legalizes them.
set channel [expr { round($::env(REGION_CHANNEL) * [$block getDbUnitsPerMicron]) }]
set moved 0
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] != "PLACED" } {
    continue
  }
  set box [$inst getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set width [$box getDX]
  set height [$box getDY]
  set within [expr { $x + $width / 2 >= [$region_box xMin] && $x + $width / 2 <= [$region_box xMax]
    && $y + $height / 2 >= [$region_box yMin] && $y + $height / 2 <= [$region_box yMax] }]
  if { $within == ([$inst getGroup] == $group) } {
    continue
  }
  if { $within } {
    set west [expr { [$region_box xMin] - $channel - $width }]
    set south [expr { [$region_box yMin] - $height }]
    if { $x - $west < $y - $south } {
      $inst setLocation $west $y
    } else {
      $inst setLocation $x $south
    }
  } else {
    $inst setLocation \
      [expr { min(max($x, [$region_box xMin]), [$region_box xMax] - $width) }] \
      [expr { min(max($y, [$region_box yMin]), [$region_box yMax] - $height) }]
  }
  incr moved
}
puts "region cells: $moved cells moved across the region edge"
