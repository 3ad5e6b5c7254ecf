# Hand-off abstract and netlist

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) == ""} {
    fail "$name is not set"
  }
  return $::env($name)
}
proc fail {message} {
  puts "handoff_abstract: FAIL $message"
  exit 1
}

set database [setting HANDOFF_DB]
set lef_out [setting HANDOFF_LEF]
set work [setting HANDOFF_WORK]
set_thread_count [setting HANDOFF_THREADS]

# Read the layout
puts "handoff_abstract: reading $database"
read_db $database
set block [ord::get_db_block]
if {$block == "NULL" || [$block getName] != "tbu"} {
  fail "$database holds no block tbu"
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Record the facts that the views are checked against
set signal_ports {}
set supply_ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    dict set supply_ports $name [list [$bterm getSigType] [llength [$bterm getBPins]]]
  } else {
    dict set signal_ports $name [$bterm getIoType]
  }
}
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      dict set physical_only [$master getName] 1
    }
  }
}
set logical_cells 0
foreach inst [$block getInsts] {
  if {![dict exists $physical_only [[$inst getMaster] getName]]} {
    incr logical_cells
  }
}
set handle [open [file join $work facts.tcl] w]
puts $handle [list set facts(dbu) $dbu]
puts $handle [list set facts(die) [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
puts $handle [list set facts(signal_ports) $signal_ports]
puts $handle [list set facts(supply_ports) $supply_ports]
puts $handle [list set facts(physical_only) [dict keys $physical_only]]
puts $handle [list set facts(logical_cells) $logical_cells]
close $handle
set handle [open [file join $work die.txt] w]
puts $handle [format "%.4f %.4f %.4f %.4f" [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
  [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
close $handle
puts [format "handoff_abstract: die %.3f x %.3f um, %d signal ports, supplies %s, %d logical cells" \
  [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] \
  [dict size $signal_ports] [dict keys $supply_ports] $logical_cells]

# Write the netlist of an early stage
# The final stage's netlist comes from the flow. An earlier one is written
# here the same way, without physical-only cells.
if {[info exists ::env(HANDOFF_NETLIST)] && $::env(HANDOFF_NETLIST) != ""} {
  write_verilog -remove_cells [dict keys $physical_only] $::env(HANDOFF_NETLIST)
  puts "handoff_abstract: wrote $::env(HANDOFF_NETLIST)"
}

# Write the abstract
# With -bloat_occupied_layers every used layer is blocked over the whole
# block, the top straps too, which would bury the supply pins. The M1 to M7
# blockages are kept from it, and M8 and M9 are blocked only where the block's
# own straps lie outside its pins.
set bloated [file join $work bloated.lef]
write_abstract_lef -bloat_occupied_layers $bloated
set handle [open $bloated]
set lines [split [read $handle] "\n"]
close $handle

# Keep the M1 to M7 blockages
set routing_layers {M1 M2 M3 M4 M5 M6 M7}
set strap_layers {M8 M9}
set head {}
set blockages {}
set tail {}
set part head
set layer ""
foreach line $lines {
  switch -regexp -matchvar match -- $line {
    {^  OBS\s*$} {
      set part obstruction
      continue
    }
    {^    LAYER (\S+) ;\s*$} {
      if {$part != "obstruction"} {
        lappend $part $line
        continue
      }
      set layer [lindex $match 1]
      if {$layer in $routing_layers} {
        lappend blockages $line
      }
      continue
    }
    {^\s+RECT\s} {
      if {$part != "obstruction"} {
        lappend $part $line
      } elseif {$layer in $routing_layers} {
        lappend blockages $line
      }
      continue
    }
    {^  END\s*$} {
      if {$part == "obstruction"} {
        set part tail
        continue
      }
      lappend $part $line
    }
    default {
      if {$part == "obstruction"} {
        fail "unexpected line in the blockages of $bloated: $line"
      }
      lappend $part $line
    }
  }
}
if {$part != "tail"} {
  fail "$bloated has no complete OBS section"
}

# Subtract one rectangle from a list of rectangles
proc subtract {boxes cut} {
  lassign $cut cx0 cy0 cx1 cy1
  set pieces {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$cx0 >= $x1 || $cx1 <= $x0 || $cy0 >= $y1 || $cy1 <= $y0} {
      lappend pieces $box
      continue
    }
    if {$cy0 > $y0} {
      lappend pieces [list $x0 $y0 $x1 $cy0]
    }
    if {$cy1 < $y1} {
      lappend pieces [list $x0 $cy1 $x1 $y1]
    }
    set my0 [expr {max($y0, $cy0)}]
    set my1 [expr {min($y1, $cy1)}]
    if {$cx0 > $x0} {
      lappend pieces [list $x0 $my0 $cx0 $my1]
    }
    if {$cx1 < $x1} {
      lappend pieces [list $cx1 $my0 $x1 $my1]
    }
  }
  return $pieces
}

# Block the straps on M8 and M9 outside the pins
set digits [expr {int(ceil(log10($dbu)))}]
set pin_boxes [dict create]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend pin_boxes [[$box getTechLayer] getName] \
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
foreach layer $strap_layers {
  set boxes {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] == $layer} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  if {[dict exists $pin_boxes $layer]} {
    foreach cut [dict get $pin_boxes $layer] {
      set boxes [subtract $boxes $cut]
    }
  }
  if {[llength $boxes] == 0} {
    continue
  }
  lappend blockages "    LAYER $layer ;"
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend blockages [format "     RECT  %.*f %.*f %.*f %.*f ;" \
      $digits [expr {double($x0) / $dbu}] $digits [expr {double($y0) / $dbu}] \
      $digits [expr {double($x1) / $dbu}] $digits [expr {double($y1) / $dbu}]]
  }
  puts "handoff_abstract: $layer blocked by [llength $boxes] strap pieces"
}

# Write the abstract with its new blockages
set handle [open $lef_out w]
puts $handle [join [concat $head [list "  OBS"] $blockages [list "  END"] $tail] "\n"]
close $handle
puts "handoff_abstract: wrote $lef_out"
