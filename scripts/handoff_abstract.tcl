# Hand-off abstract and netlist

set session handoff_abstract
set started [clock seconds]
source [file join [file dirname [info script]] handoff_session.tcl]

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

# Use the names that sign-off extracts with
puts "handoff_abstract: [plain_names $block] escaped names made plain"

# Find the cells without signal pins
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

# Find the supply of every logical cell
proc supplies_of {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] == "POWER"} {
      set net [$iterm getNet]
      lappend nets [expr {$net == "NULL" ? "none" : [$net getName]}]
    }
  }
  return [lsort -unique $nets]
}
set logical_cells 0
set cells_on [dict create]
set switched_cells {}
set unsupplied {}
foreach inst [$block getInsts] {
  if {[dict exists $physical_only [[$inst getMaster] getName]]} {
    continue
  }
  incr logical_cells
  set nets [supplies_of $inst]
  if {[llength $nets] != 1 || $nets == "none"} {
    lappend unsupplied [$inst getName]
    continue
  }
  dict incr cells_on $nets
  if {$nets == "VDD_MSAA"} {
    lappend switched_cells [string map {\\ ""} [$inst getName]]
  }
}
if {[llength $unsupplied] > 0} {
  fail "[llength $unsupplied] cells have no single power net, such as [lrange $unsupplied 0 4]"
}

# Record the ports and the supply of the cells at each
# A port that reaches no cell, such as an input that the block ignores, takes
# the supply of most cells, which is the always-on one.
set always_on [lindex [lsort -stride 2 -index 1 -integer -decreasing $cells_on] 0]
set signal_ports {}
set supply_ports {}
set port_supplies {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    dict set supply_ports $name [list [$bterm getSigType] [llength [$bterm getBPins]]]
    continue
  }
  dict set signal_ports $name [$bterm getIoType]
  set nets {}
  set net [$bterm getNet]
  if {$net != "NULL"} {
    foreach iterm [$net getITerms] {
      lappend nets {*}[supplies_of [$iterm getInst]]
    }
  }
  set nets [lsort -unique $nets]
  if {[llength $nets] == 0} {
    set nets $always_on
  }
  if {[llength $nets] != 1} {
    fail "port $name reaches cells on the power nets {$nets}, one expected"
  }
  dict set port_supplies $name $nets
}

# Sort out the cells whose supply differs from their name's domain
# The UPF puts u_msaa on VDD_MSAA by name. The flow names a few always-on
# buffers on the domain's inputs after u_msaa, and puts the clock tree below
# u_gate_msaa and some buffers of the domain into the region under other
# names. Such a cell is harmless if it only carries always-on signals into the
# domain, or only feeds the domain and its clamps.
proc clamp_cell {inst} {
  set name [$inst getName]
  return [expr {[string match u_clamp_* $name] || [string match scan_out_clamp* $name]}]
}
set always_on_inputs {}
set switched_outside {}
set domain_violations {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $physical_only $master]} {
    continue
  }
  set name [$inst getName]
  set supply [supplies_of $inst]
  set named [string match u_msaa/* $name]
  if {$named && $supply == "VDD_MSAA" || !$named && $supply != "VDD_MSAA"} {
    continue
  }
  set wrong {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {$named && [$iterm isInputSignal]} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [supplies_of [$other getInst]] != "VDD"} {
          lappend wrong "fed from [[$other getInst] getName]"
        }
      }
    }
    if {!$named && [$iterm isOutputSignal]} {
      foreach other [$net getITerms] {
        if {[$other isInputSignal] && [supplies_of [$other getInst]] != "VDD_MSAA" && ![clamp_cell [$other getInst]]} {
          lappend wrong "feeds [[$other getInst] getName]"
        }
      }
      if {[llength [$net getBTerms]] > 0} {
        lappend wrong "feeds a port"
      }
    }
  }
  set plain [string map {\\ ""} $name]
  if {[llength $wrong] > 0} {
    lappend domain_violations "$plain on $supply [lindex $wrong 0]"
  } elseif {$named} {
    lappend always_on_inputs $plain
  } else {
    lappend switched_outside $plain
  }
}
puts "handoff_abstract: [llength $always_on_inputs] always-on cells under u_msaa feed its inputs,\
  [llength $switched_outside] cells on VDD_MSAA outside u_msaa feed only the domain and its clamps,\
  [llength $domain_violations] cross the domain otherwise"

# Record the switched region
set region [$block findRegion MSAA]
if {$region == "NULL"} {
  fail "$database has no region MSAA"
}
set region_box [lindex [$region getBoundaries] 0]

# Write the facts that the views are checked against
set handle [open [file join $work facts.tcl] w]
puts $handle [list set facts(dbu) $dbu]
puts $handle [list set facts(die) [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
puts $handle [list set facts(region) [list [$region_box xMin] [$region_box yMin] [$region_box xMax] [$region_box yMax]]]
puts $handle [list set facts(signal_ports) $signal_ports]
puts $handle [list set facts(supply_ports) $supply_ports]
puts $handle [list set facts(port_supplies) $port_supplies]
puts $handle [list set facts(physical_only) [dict keys $physical_only]]
puts $handle [list set facts(logical_cells) $logical_cells]
puts $handle [list set facts(cells_on) $cells_on]
puts $handle [list set facts(switched_cells) [lsort $switched_cells]]
puts $handle [list set facts(always_on_inputs) [lsort $always_on_inputs]]
puts $handle [list set facts(switched_outside) [lsort $switched_outside]]
puts $handle [list set facts(domain_violations) $domain_violations]
close $handle
set handle [open [file join $work die.txt] w]
puts $handle [format "%.4f %.4f %.4f %.4f" [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
  [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
close $handle
puts [format "handoff_abstract: die %.3f x %.3f um, %d signal ports, supplies %s, %d logical cells (%s)" \
  [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] \
  [dict size $signal_ports] [dict keys $supply_ports] $logical_cells \
  [join [lmap {net count} $cells_on {format "%d on %s" $count $net}] ", "]]

# Write the netlists
# The final stage's plain netlist comes from the flow, and an earlier stage's
# is written here the same way. The netlist with supply pins is written from
# the same database, without the physical-only cells, as sign-off writes its
# own for LVS.
if {[info exists ::env(HANDOFF_NETLIST)] && $::env(HANDOFF_NETLIST) != ""} {
  write_verilog -remove_cells [dict keys $physical_only] $::env(HANDOFF_NETLIST)
  puts "handoff_abstract: wrote $::env(HANDOFF_NETLIST)"
}
set pg_netlist [setting HANDOFF_PG_NETLIST]
write_verilog -include_pwr_gnd -remove_cells [dict keys $physical_only] $pg_netlist
puts "handoff_abstract: wrote $pg_netlist"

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
