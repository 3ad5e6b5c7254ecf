# Switched supply connection

set block [ord::get_db_block]

# Create the supply nets
foreach {name type} {VDD POWER VDD_MSAA POWER VSS GROUND} {
  set net [$block findNet $name]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  $net setSpecial
  $net setSigType $type
  set ::supply($name) $net
}

# Find the region of u_msaa
set ::msaa_region ""
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      if {[regexp {^u_msaa[./]} [$inst getName]]} {
        set ::msaa_region $region
        break
      }
    }
  }
}
if {$::msaa_region == ""} {
  error "supply_connect: no region holds the instances of u_msaa"
}
set ::msaa_boxes {}
foreach box [$::msaa_region getBoundaries] {
  lappend ::msaa_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set members {}
foreach group [$::msaa_region getGroups] {
  foreach inst [$group getInsts] {
    dict set members [$inst getName] 1
  }
}
puts "supply_connect: region [$::msaa_region getName], [llength $::msaa_boxes] box(es), [dict size $members] group members"

# Connect every supply pin
# A placed cell goes by its location, so that taps, fill and buffers that the
# flow adds inside the region land on VDD_MSAA. An unplaced cell goes by its
# group.
set count [dict create]
set moved 0
set strays {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst isPlaced]} {
    set bbox [$inst getBBox]
    set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
    set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
    set inside 0
    foreach box $::msaa_boxes {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set inside 1
      }
    }
  } else {
    set inside [dict exists $members [$inst getName]]
  }
  if {[dict exists $members [$inst getName]] && !$inside} {
    lappend strays [$inst getName]
  }
  set power [expr {$inside ? "VDD_MSAA" : "VDD"}]
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type == "POWER"} {
      set target $::supply($power)
    } elseif {$type == "GROUND"} {
      set target $::supply(VSS)
    } else {
      continue
    }
    set net [$iterm getNet]
    if {$net != "NULL" && $net != $target} {
      $iterm disconnect
      incr moved
    }
    if {$net != $target} {
      $iterm connect $target
    }
  }
  set type [$master getType]
  if {$type == "BLOCK"} {
    set kind macro
  } elseif {$type == "CORE_WELLTAP" || [string match "ENDCAP*" $type]} {
    set kind tap
  } elseif {$type == "CORE_SPACER"} {
    set kind fill
  } elseif {$inside && ![dict exists $members [$inst getName]]} {
    set kind added
  } else {
    set kind logic
  }
  dict incr count "$power $kind"
}

# Report the counts
foreach power {VDD VDD_MSAA} {
  set line {}
  set total 0
  foreach kind {logic added macro tap fill} {
    set n [expr {[dict exists $count "$power $kind"] ? [dict get $count "$power $kind"] : 0}]
    incr total $n
    lappend line "$n $kind"
  }
  puts "supply_connect: $power $total instances ([join $line {, }])"
}
puts "supply_connect: $moved pin(s) moved to another supply"

# Stop on a domain fault
if {[llength $strays] > 0} {
  error "supply_connect: [llength $strays] member(s) of u_msaa placed outside the region, first [lindex $strays 0]"
}