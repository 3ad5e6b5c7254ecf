# Hand-off view checks

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) == ""} {
    stop "$name is not set"
  }
  return $::env($name)
}
proc stop {message} {
  puts "handoff_check: FAIL $message"
  puts "handoff_check: $::passed passed, [expr {$::failed + 1}] failed"
  exit 1
}
proc result {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "handoff_check: PASS $name: $detail"
  } else {
    incr ::failed
    puts "handoff_check: FAIL $name: $detail"
  }
}
proc read_text {path} {
  if {![file exists $path]} {
    stop "no file $path"
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}
proc boxes_of {shapes} {
  set boxes {}
  foreach box $shapes {
    lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}
proc overlaps {a b} {
  lassign $a layer_a ax0 ay0 ax1 ay1
  lassign $b layer_b bx0 by0 bx1 by1
  return [expr {$layer_a == $layer_b && $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

set passed 0
set failed 0
set out [setting HANDOFF_OUT]
source [file join [setting HANDOFF_WORK] facts.tcl]
set_thread_count [setting HANDOFF_THREADS]
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl

# Read the kit and the abstract
foreach lef [setting HANDOFF_LEFS] {
  read_lef $lef
}
read_lef [file join $out tbu.lef]
set master [[ord::get_db] findMaster tbu]
if {$master == "NULL"} {
  stop "tbu.lef defines no macro tbu"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Compare the abstract's size with the die
lassign $facts(die) die_x0 die_y0 die_x1 die_y1
set die_width [expr {double($die_x1 - $die_x0) / $facts(dbu)}]
set die_height [expr {double($die_y1 - $die_y0) / $facts(dbu)}]
set lef_width [expr {double([$master getWidth]) / $dbu}]
set lef_height [expr {double([$master getHeight]) / $dbu}]
result lef_size [expr {abs($lef_width - $die_width) < 0.5 / $dbu && abs($lef_height - $die_height) < 0.5 / $dbu}] \
  [format "abstract %.3f x %.3f um, die %.3f x %.3f um, class %s" $lef_width $lef_height \
    $die_width $die_height [$master getType]]

# Compare the abstract's signal pins with the block's ports
set lef_signals [dict create]
set lef_supplies [dict create]
set pin_shapes [dict create]
foreach mterm [$master getMTerms] {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    lappend shapes {*}[boxes_of [$mpin getGeometry]]
  }
  dict set pin_shapes [$mterm getName] $shapes
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set lef_supplies [$mterm getName] [list [$mterm getSigType] [llength [$mterm getMPins]]]
  } else {
    dict set lef_signals [$mterm getName] [$mterm getIoType]
  }
}
set wrong {}
dict for {name direction} $facts(signal_ports) {
  if {![dict exists $lef_signals $name]} {
    lappend wrong "$name missing"
  } elseif {[dict get $lef_signals $name] != $direction} {
    lappend wrong "$name [dict get $lef_signals $name] for $direction"
  } elseif {[llength [dict get $pin_shapes $name]] == 0} {
    lappend wrong "$name without a shape"
  }
}
dict for {name direction} $lef_signals {
  if {![dict exists $facts(signal_ports) $name]} {
    lappend wrong "$name not a port of the block"
  }
}
result lef_signal_pins [expr {[llength $wrong] == 0}] \
  "[dict size $lef_signals] pins for [dict size $facts(signal_ports)] ports[expr {[llength $wrong] ? ", [lrange $wrong 0 9]" : ""}]"

# Check the supply pins against the block and the UPF
set upf_text [read_text [file join $out tbu.upf]]
set upf_ports {}
foreach {line name} [regexp -all -inline -line {^\s*create_supply_port\s+(\S+)} $upf_text] {
  lappend upf_ports $name
}
set top_layer M9
set wrong {}
if {[llength $upf_ports] == 0} {
  lappend wrong "tbu.upf creates no supply port"
}
foreach name [lsort -unique [concat $upf_ports [dict keys $facts(supply_ports)]]] {
  if {$name ni $upf_ports} {
    lappend wrong "$name not in tbu.upf"
  }
  if {![dict exists $facts(supply_ports) $name]} {
    lappend wrong "$name not a supply port of the block"
    continue
  }
  if {![dict exists $lef_supplies $name]} {
    lappend wrong "$name missing from tbu.lef"
    continue
  }
  lassign [dict get $facts(supply_ports) $name] use pins
  lassign [dict get $lef_supplies $name] lef_use lef_pins
  set on_top 0
  foreach shape [dict get $pin_shapes $name] {
    if {[lindex $shape 0] == $top_layer} {
      incr on_top
    }
  }
  if {$lef_use != $use || $lef_pins != $pins || $on_top == 0} {
    lappend wrong "$name $lef_use with $lef_pins ports and $on_top shapes on $top_layer, the block has $use with $pins"
  }
}
result lef_supply_pins [expr {[llength $wrong] == 0}] \
  "[join [lmap {name value} $lef_supplies {format "%s %s %d" $name [lindex $value 0] [lindex $value 1]}] ", "] on $top_layer[expr {[llength $wrong] ? ", [join $wrong {; }]" : ""}]"

# Check the blockages
set blockages [boxes_of [$master getObstructions]]
set blocked_layers [lsort -unique [lmap box $blockages {lindex $box 0}]]
set wrong {}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {$layer ni $blocked_layers} {
    lappend wrong "no blockage on $layer"
  }
}

# Check that every pin can be reached
# Signal pins lie under the blockages, as in every OpenROAD abstract, and are
# reached from outside across the block's edge. Supply pins are reached from
# above, so nothing may block them.
set width [$master getWidth]
set height [$master getHeight]
dict for {name shapes} $pin_shapes {
  if {[dict exists $lef_supplies $name]} {
    foreach shape $shapes {
      foreach box $blockages {
        if {[overlaps $box $shape]} {
          lappend wrong "$name overlaps a blockage on [lindex $shape 0]"
          break
        }
      }
    }
    continue
  }
  set on_edge 0
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    if {$x0 <= 0 || $y0 <= 0 || $x1 >= $width || $y1 >= $height} {
      set on_edge 1
    }
  }
  if {!$on_edge} {
    lappend wrong "$name does not reach the edge"
  }
}
result lef_blockages [expr {[llength $wrong] == 0}] \
  "layers $blocked_layers, [llength $blockages] rectangles[expr {[llength $wrong] ? ", [lrange $wrong 0 9]" : ""}]"

# Read both timing views
foreach corner {slow fast} {
  read_liberty [file join $out tbu_$corner.lib]
}

# Compare each view's ports with the abstract's signal pins
foreach corner {slow fast} {
  set cell [get_lib_cells -quiet tbu_$corner/tbu]
  if {$cell == ""} {
    result liberty_pins_$corner 0 "tbu_$corner.lib holds no cell tbu in library tbu_$corner"
    continue
  }
  set liberty_ports [dict create]
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        set member [$members next]
        dict set liberty_ports [$member name] [list [get_property $member direction] 0]
      }
      $members finish
    } else {
      dict set liberty_ports [$port name] [list [get_property $port direction] [$port is_pwr_gnd]]
    }
  }
  $ports finish
  set wrong {}
  set directions {INPUT input OUTPUT output INOUT bidirect}
  dict for {name direction} $lef_signals {
    if {![dict exists $liberty_ports $name]} {
      lappend wrong "$name missing"
      continue
    }
    lassign [dict get $liberty_ports $name] liberty_direction supply
    if {$supply || $liberty_direction != [dict get $directions $direction]} {
      lappend wrong "$name $liberty_direction for $direction"
    }
  }
  set supplies 0
  dict for {name value} $liberty_ports {
    if {[dict exists $lef_supplies $name]} {
      if {[lindex $value 1]} {
        incr supplies
      } else {
        lappend wrong "$name is no supply pin"
      }
    } elseif {![dict exists $lef_signals $name]} {
      lappend wrong "$name not in tbu.lef"
    }
  }
  if {$supplies != [dict size $lef_supplies]} {
    lappend wrong "$supplies supply pins for [dict size $lef_supplies]"
  }
  result liberty_pins_$corner [expr {[llength $wrong] == 0}] \
    "[expr {[dict size $liberty_ports] - $supplies}] signal and $supplies supply pins[expr {[llength $wrong] ? ", [lrange $wrong 0 9]" : ""}]"
}

# Read the kit's slow cells for the netlist
foreach library [setting HANDOFF_SLOW_LIBS] {
  read_liberty $library
}

# Link the netlist
set netlist [file join $out tbu.v]
if {[catch {read_verilog $netlist} message] || [catch {link_design tbu} message]} {
  stop "cannot link $netlist: $message"
}

# Compare the netlist's cells and ports with the layout
set block [ord::get_db_block]
set cells 0
set physical 0
foreach inst [$block getInsts] {
  incr cells
  if {[[$inst getMaster] getName] in $facts(physical_only)} {
    incr physical
  }
}
set wrong {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![dict exists $facts(signal_ports) $name]} {
    lappend wrong "$name not a signal port"
  } elseif {[dict get $facts(signal_ports) $name] != [$bterm getIoType]} {
    lappend wrong "$name [$bterm getIoType] for [dict get $facts(signal_ports) $name]"
  }
}
if {[llength [$block getBTerms]] != [dict size $facts(signal_ports)]} {
  lappend wrong "[llength [$block getBTerms]] ports for [dict size $facts(signal_ports)]"
}
result netlist [expr {$cells == $facts(logical_cells) && $physical == 0 && [llength $wrong] == 0}] \
  "$cells cells for $facts(logical_cells) in the layout, $physical physical-only, [llength [$block getBTerms]] ports[expr {[llength $wrong] ? ", [lrange $wrong 0 9]" : ""}]"

# Check the power domains against the netlist
set wrong {}
set counts {}
foreach {line domain elements} [regexp -all -inline -line {^\s*create_power_domain\s+(\S+)\s+-elements\s+\{([^\}]*)\}} $upf_text] {
  foreach element $elements {
    if {$element == "."} {
      continue
    }
    set inside 0
    foreach inst [$block getInsts] {
      if {[string first "$element/" [string map {\\ ""} [$inst getName]]] == 0} {
        incr inside
      }
    }
    lappend counts "$domain $element $inside cells"
    if {$inside == 0} {
      lappend wrong "no cell under $element of $domain"
    }
  }
}
if {[llength $counts] == 0} {
  lappend wrong "tbu.upf names no domain element"
}
result upf_domains [expr {[llength $wrong] == 0}] "[join $counts {, }][expr {[llength $wrong] ? ", [join $wrong {; }]" : ""}]"

# Read the constraints on the netlist
set sdc [file join $out tbu.sdc]
set sdc_text [read_text $sdc]
utl::teeStringBegin
set read_error [catch {read_sdc $sdc} message]
set read_log [utl::teeStringEnd]
set warnings [regexp -all -inline -line {^\[WARNING STA-.*$} $read_log]
set driving [regexp -all -line {^\s*set_driving_cell\s} $sdc_text]
result sdc_read [expr {!$read_error && [llength $warnings] == 0 && $driving == 0}] \
  "[expr {$read_error ? "error $message, " : ""}][llength $warnings] warnings, $driving set_driving_cell commands"

# Compare the clocks with the flow's constraints
# Case analysis is left out, because the flow frees the test controls after
# the clock tree so that shift paths get their hold repair.
proc mode_lines {text} {
  set lines {}
  foreach line [split $text "\n"] {
    if {[regexp {^(create_clock|create_generated_clock|set_clock_uncertainty|set_timing_derate|set_propagated_clock)\s} $line]} {
      lappend lines $line
    }
  }
  return [lsort $lines]
}
set flow_sdc [setting HANDOFF_FLOW_SDC]
set ours [mode_lines $sdc_text]
set theirs [mode_lines [read_text $flow_sdc]]
set differences {}
foreach line $ours {
  if {$line ni $theirs} {
    lappend differences "only in tbu.sdc: $line"
  }
}
foreach line $theirs {
  if {$line ni $ours} {
    lappend differences "only in [file tail $flow_sdc]: $line"
  }
}
result sdc_mode [expr {[llength $ours] > 0 && [llength $differences] == 0}] \
  "[llength $ours] clock and derate lines against [file tail $flow_sdc][expr {[llength $differences] ? ", [lrange $differences 0 4]" : ""}]"

puts "handoff_check: $passed passed, $failed failed"
exit [expr {$failed > 0}]
