# Afton-TBU macro legality

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set failures 0

# Collect the macros
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
puts "macro check: [llength $macros] macros"
if { [llength $macros] != 10 } {
  puts "macro check: expected 10 macros"
  incr failures
}

foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]

  # Check the status and the core
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    puts "macro check: $name is [$inst getPlacementStatus], not fixed"
    incr failures
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
    || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    puts "macro check: $name lies outside the core"
    incr failures
  }

  # Check that no two macros overlap
  foreach other $macros {
    if { $other == $inst } {
      continue
    }
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
      && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      puts "macro check: $name overlaps [$other getName]"
      incr failures
    }
  }

  # Check that every signal pin is centred on a routing track
  set off_track 0
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    set grid [$block findTrackGrid $layer]
    set pin_box [$iterm getBBox]
    if { [$layer getDirection] == "HORIZONTAL" } {
      set centre [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
      set tracks [$grid getGridY]
    } else {
      set centre [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
      set tracks [$grid getGridX]
    }
    if { [lsearch -exact -integer -sorted $tracks $centre] < 0 } {
      incr off_track
    }
  }
  if { $off_track > 0 } {
    puts "macro check: $name has $off_track signal pins off their tracks"
    incr failures
  }
}

# Check the macros against the tap cells
# check_placement cannot serve here because it judges every standard cell,
# and those are placed only by global placement.
foreach inst [$block getInsts] {
  if { ![string match TAPCELL* [[$inst getMaster] getName]] } {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set macro_box [$macro getBBox]
    if { [$box xMin] < [$macro_box xMax] && [$macro_box xMin] < [$box xMax]
      && [$box yMin] < [$macro_box yMax] && [$macro_box yMin] < [$box yMax] } {
      puts "macro check: [$macro getName] overlaps tap cell [$inst getName]"
      incr failures
    }
  }
}

if { $failures > 0 } {
  error "macro check: $failures failures"
}
puts "macro check: all macros legal"
