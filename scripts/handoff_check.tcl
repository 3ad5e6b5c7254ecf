# Hand-off view checks

set session handoff_check
set started [clock seconds]
source [file join [file dirname [info script]] handoff_session.tcl]

set passed 0
set failed 0
proc fail {message} {
  puts "handoff_check: FAIL $message"
  puts "handoff_check: $::passed passed, [expr {$::failed + 1}] failed"
  exit 1
}
proc result {name ok detail {wrong {}}} {
  if {[llength $wrong] > 0} {
    set ok 0
    append detail ", [join [lrange $wrong 0 9] {; }]"
    if {[llength $wrong] > 10} {
      append detail " and [expr {[llength $wrong] - 10}] more"
    }
  }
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
    fail "no file $path"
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

set out [setting HANDOFF_OUT]
set work [file join $out work]
source [file join $work facts.tcl]
source [file join $work manifest.tcl]
set_thread_count 1
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
set upf_text [read_text [file join $out tbu.upf]]

# Read the kit and the abstract
foreach lef [setting HANDOFF_LEFS] {
  read_lef $lef
}
read_lef [file join $out tbu.lef]
set master [[ord::get_db] findMaster tbu]
if {$master == "NULL"} {
  fail "tbu.lef defines no macro tbu"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
lassign $facts(die) die_x0 die_y0 die_x1 die_y1
set die_width [expr {double($die_x1 - $die_x0) / $facts(dbu)}]
set die_height [expr {double($die_y1 - $die_y0) / $facts(dbu)}]

# Compare the abstract's size with the die
set lef_width [expr {double([$master getWidth]) / $dbu}]
set lef_height [expr {double([$master getHeight]) / $dbu}]
result lef_size [expr {abs($lef_width - $die_width) < 0.5 / $dbu && abs($lef_height - $die_height) < 0.5 / $dbu}] \
  [format "abstract %.3f x %.3f um, die %.3f x %.3f um, class %s" $lef_width $lef_height \
    $die_width $die_height [$master getType]]

# Compare the abstract's signal pins with the block's ports
set lef_signals [dict create]
set lef_supplies [dict create]
set pin_shapes [dict create]
set supply_sites [dict create]
foreach mterm [$master getMTerms] {
  set shapes {}
  set sites {}
  foreach mpin [$mterm getMPins] {
    set pin_boxes [boxes_of [$mpin getGeometry]]
    lappend shapes {*}$pin_boxes
    lappend sites $pin_boxes
  }
  dict set pin_shapes [$mterm getName] $shapes
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set lef_supplies [$mterm getName] [list [$mterm getSigType] [llength [$mterm getMPins]]]
    dict set supply_sites [$mterm getName] $sites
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
result lef_signal_pins 1 "[dict size $lef_signals] pins for [dict size $facts(signal_ports)] ports" $wrong

# Check each signal pin's edge and layer against the plan
# Fragment input, gclk and grst_n on the west, the write-out on the east below
# the switched region, and AHB-Lite, hclk, scan and power control on the
# south, the power control under the region. Pins on the west and east edges
# are on M4 and those on the south on M5.
set width [$master getWidth]
set height [$master getHeight]
lassign $facts(region) region_x0 region_y0 region_x1 region_y1
set region_x0 [expr {$region_x0 - $die_x0}]
set region_x1 [expr {$region_x1 - $die_x0}]
set region_y0 [expr {$region_y0 - $die_y0}]
set region_y1 [expr {$region_y1 - $die_y0}]
set counts [dict create]
set wrong {}
dict for {name direction} $lef_signals {
  if {$name in {gclk grst_n} || [string match frag_* $name]} {
    set edge west
  } elseif {[string match out_* $name]} {
    set edge east
  } elseif {[string match h* $name] || [string match scan_* $name] || [string match msaa_power_* $name]} {
    set edge south
  } else {
    lappend wrong "$name belongs to no edge of the plan"
    continue
  }
  set layer [dict get {west M4 east M4 south M5} $edge]
  set placed 0
  foreach shape [dict get $pin_shapes $name] {
    lassign $shape shape_layer x0 y0 x1 y1
    set on [dict get [dict create west [expr {$x0 <= 0}] east [expr {$x1 >= $width}] south [expr {$y0 <= 0}]] $edge]
    if {!$on || $shape_layer != $layer} {
      continue
    }
    if {$edge == "east" && $y1 > $region_y0} {
      continue
    }
    if {[string match msaa_power_* $name] && ($x0 < $region_x0 || $x1 > $region_x1)} {
      continue
    }
    set placed 1
    dict incr counts "$edge $layer"
  }
  if {!$placed} {
    lappend wrong "$name is not on the $edge edge on $layer where the plan puts it"
  }
}
result lef_pin_edges 1 [join [lmap {key count} $counts {format "%d %s" $count $key}] ", "] $wrong

# Check the supply pins against the block and the UPF
set upf_ports {}
foreach {line name} [regexp -all -inline -line {^\s*create_supply_port\s+(\S+)} $upf_text] {
  lappend upf_ports $name
}
set top_layer M9
set wrong {}
if {[llength $upf_ports] == 0} {
  lappend wrong "tbu.upf creates no supply port"
}
foreach name [lsort -unique [concat $upf_ports [dict keys $facts(supply_ports)] [dict keys $lef_supplies]]] {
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
result lef_supply_pins 1 \
  "[join [lmap {name value} $lef_supplies {format "%s %s %d" $name [lindex $value 0] [lindex $value 1]}] ", "] on $top_layer" \
  $wrong

# Check the bump sites
# Every port of a supply pin is one bump site, made of the net's M9 straps
# that cross the bump's 16 um footprint. A grid of 50 um must exist on which
# every strap of a site crosses the footprint around one grid point, and the
# sites of VDD_MSAA, at least two, must lie over the switched region.
set pitch [expr {50.0 * $dbu}]
set half [expr {8.0 * $dbu}]
set wrong {}
set boxes {}
dict for {name sites} $supply_sites {
  foreach site $sites {
    set x0s {}
    set y0s {}
    set x1s {}
    set y1s {}
    foreach shape $site {
      lassign $shape layer x0 y0 x1 y1
      lappend x0s $x0
      lappend y0s $y0
      lappend x1s $x1
      lappend y1s $y1
    }
    lappend boxes [list $name [tcl::mathfunc::max {*}$x0s] [tcl::mathfunc::max {*}$y0s] \
      [tcl::mathfunc::min {*}$x1s] [tcl::mathfunc::min {*}$y1s] \
      [expr {([tcl::mathfunc::min {*}$x0s] + [tcl::mathfunc::max {*}$x1s]) / 2.0}] \
      [expr {([tcl::mathfunc::min {*}$y0s] + [tcl::mathfunc::max {*}$y1s]) / 2.0}]]
  }
}

# Fit the grid along one axis
# A strap crosses the footprint if the grid point lies within half the
# footprint of it, and all sites must share one such point, give or take
# whole pitches.
proc fit_grid {boxes low high} {
  set range {}
  foreach box $boxes {
    set first [expr {[lindex $box $low] - $::half}]
    set last [expr {[lindex $box $high] + $::half}]
    if {$range == ""} {
      set range [list $first $last]
      continue
    }
    set shift [expr {$::pitch * round(([lindex $range 0] - $first) / $::pitch)}]
    set range [list [expr {max([lindex $range 0], $first + $shift)}] [expr {min([lindex $range 1], $last + $shift)}]]
  }
  return $range
}
set sites {}
if {[llength $boxes] == 0} {
  lappend wrong "no supply site"
} else {
  lassign [fit_grid $boxes 1 3] grid_x0 grid_x1
  lassign [fit_grid $boxes 2 4] grid_y0 grid_y1
  if {$grid_x0 > $grid_x1 || $grid_y0 > $grid_y1} {
    lappend wrong "no 50 um grid holds every site within its 16 um footprint"
  } else {
    set phase_x [expr {($grid_x0 + $grid_x1) / 2.0}]
    set phase_y [expr {($grid_y0 + $grid_y1) / 2.0}]
    set occupied [dict create]
    set switched 0
    foreach box $boxes {
      lassign $box name x0 y0 x1 y1 middle_x middle_y
      set x [expr {$phase_x + $pitch * round(($middle_x - $phase_x) / $pitch)}]
      set y [expr {$phase_y + $pitch * round(($middle_y - $phase_y) / $pitch)}]
      set key [format "%.0f %.0f" $x $y]
      if {[dict exists $occupied $key]} {
        lappend wrong "$name and [dict get $occupied $key] share a site"
      }
      dict set occupied $key $name
      lappend sites [format "%s (%.1f, %.1f)" $name [expr {$x / $dbu}] [expr {$y / $dbu}]]
      if {$name == "VDD_MSAA"} {
        if {$x > $region_x0 && $x < $region_x1 && $y > $region_y0 && $y < $region_y1} {
          incr switched
        } else {
          lappend wrong [format "VDD_MSAA site at (%.1f, %.1f) um lies outside the switched region" \
            [expr {$x / $dbu}] [expr {$y / $dbu}]]
        }
      }
    }
    if {$switched < 2} {
      lappend wrong "$switched VDD_MSAA sites over the switched region, at least 2 needed"
    }
  }
}
result lef_bumps 1 "[llength $boxes] sites on a 50 um grid: [join [lsort -dictionary $sites] {, }]" $wrong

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
result lef_blockages 1 "layers $blocked_layers, [llength $blockages] rectangles" $wrong

# Compare the GDS with the die and the abstract
# Every pin of the abstract needs a label of its name on its own layer inside
# one of its shapes, and the GDS names no other port.
if {$manifest(final)} {
  source [file join $work gds_facts.tcl]
  lassign $gds(box) gds_x0 gds_y0 gds_x1 gds_y1
  set die_um [lmap value $facts(die) {expr {double($value) / $facts(dbu)}}]
  set wrong {}
  if {$gds(tops) != "tbu"} {
    lappend wrong "top cells $gds(tops), only tbu expected"
  }
  foreach gds_value $gds(box) die_value $die_um {
    if {abs($gds_value - $die_value) > 1.0 / $dbu} {
      lappend wrong "extent $gds(box) um differs from the die $die_um um"
      break
    }
  }
  result gds_extent 1 "top cell $gds(tops), extent $gds(box) um" $wrong

  set labelled [dict create]
  set wrong {}
  foreach label $gds(labels) {
    lassign $label text layer x y
    if {![dict exists $pin_shapes $text]} {
      lappend wrong "label $text on $layer names no pin"
      continue
    }
    set lx [expr {$x * $dbu}]
    set ly [expr {$y * $dbu}]
    foreach shape [dict get $pin_shapes $text] {
      lassign $shape shape_layer x0 y0 x1 y1
      if {$shape_layer == $layer && $lx >= $x0 && $lx <= $x1 && $ly >= $y0 && $ly <= $y1} {
        dict set labelled $text 1
        break
      }
    }
  }
  dict for {name shapes} $pin_shapes {
    if {![dict exists $labelled $name]} {
      lappend wrong "pin $name has no label on its shapes"
    }
  }
  result gds_labels 1 "[llength $gds(labels)] labels, [dict size $labelled] of [dict size $pin_shapes] pins labelled" $wrong
}

# Parse a timing view
# Each pin gives its direction, whether it is a clock, its related supplies
# and its arcs as {timing_type related_pin}.
proc liberty_facts {path} {
  set pins [dict create]
  set pg_pins [dict create]
  set voltages [dict create]
  set pin ""
  set pg_pin ""
  set related ""
  foreach line [split [read_text $path] "\n"] {
    if {[regexp {^\s*voltage_map\((\w+),\s*([-0-9.]+)\);} $line -> name value]} {
      dict set voltages $name $value
    } elseif {[regexp {^    pg_pin\("([^"]+)"\)} $line -> pg_pin]} {
      set pin ""
    } elseif {[regexp {^    pin\("([^"]+)"\)} $line -> pin]} {
      set pg_pin ""
      dict set pins $pin {direction "" clock 0 power "" ground "" arcs {}}
    } elseif {[regexp {^    bus\(} $line]} {
      set pin ""
      set pg_pin ""
    } elseif {$pg_pin != "" && [regexp {pg_type : (\w+);} $line -> type]} {
      dict set pg_pins $pg_pin $type
    } elseif {$pin == ""} {
      continue
    } elseif {[regexp {^\s*direction : (\w+);} $line -> direction]} {
      dict set pins $pin direction $direction
    } elseif {[regexp {^\s*clock : true;} $line]} {
      dict set pins $pin clock 1
    } elseif {[regexp {related_power_pin : "([^"]+)";} $line -> name]} {
      dict set pins $pin power $name
    } elseif {[regexp {related_ground_pin : "([^"]+)";} $line -> name]} {
      dict set pins $pin ground $name
    } elseif {[regexp {^\s*timing\(\) \{} $line]} {
      set related ""
    } elseif {[regexp {related_pin : "([^"]+)";} $line -> related]} {
      continue
    } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
      dict set pins $pin arcs [concat [dict get $pins $pin arcs] [list [list $type $related]]]
    }
  }
  return [list $pins $pg_pins $voltages]
}

# Find the clocks of each mode's constraints
set mode_clocks [dict create]
foreach mode $manifest(modes) {
  set text [read_text [file join $out tbu_$mode.sdc]]
  set clocks {}
  foreach {line name period sources} [regexp -all -inline -line \
      {^create_clock -name (\S+) -period (\S+)\s+\[get_ports \{([^\}]+)\}\]} $text] {
    lappend clocks [list $name $period $sources]
  }
  dict set mode_clocks $mode $clocks
}
set clock_ports {}
foreach clock [dict get $mode_clocks func] {
  lappend clock_ports {*}[lindex $clock 2]
}
set clock_ports [lsort -unique $clock_ports]

# Read the early and the late timing view of every corner
set views {}
foreach corner $manifest(corners) {
  foreach side {early late} {
    lappend views ${corner}_$side
    read_liberty [file join $out tbu_${corner}_$side.lib]
  }
}

# Compare each view's ports with the abstract's signal pins
set arc_sets [dict create]
foreach view $views {
  set cell [get_lib_cells -quiet tbu_$view/tbu]
  if {$cell == ""} {
    result liberty_pins_$view 0 "tbu_$view.lib holds no cell tbu in library tbu_$view"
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
  result liberty_pins_$view 1 \
    "[expr {[dict size $liberty_ports] - $supplies}] signal and $supplies supply pins" $wrong

  lassign [liberty_facts [file join $out tbu_$view.lib]] pins pg_pins voltages

  # Compare the clock pins with the clocks of the constraints
  # Every clock port of the func mode is a clock pin with its latency as
  # earliest and latest arrival, and every arc is related to a clock pin.
  set wrong {}
  set liberty_clocks {}
  dict for {name pin} $pins {
    if {[dict get $pin clock]} {
      lappend liberty_clocks $name
    }
  }
  set liberty_clocks [lsort $liberty_clocks]
  if {$liberty_clocks != $clock_ports} {
    lappend wrong "the constraints clock {$clock_ports}"
  }
  foreach name $liberty_clocks {
    set types [lmap arc [dict get $pins $name arcs] {lindex $arc 0}]
    foreach type {min_clock_tree_path max_clock_tree_path} {
      if {$type ni $types} {
        lappend wrong "$name has no $type"
      }
    }
  }
  dict for {name pin} $pins {
    foreach arc [dict get $pin arcs] {
      lassign $arc type related
      if {$related != "" && $related ni $liberty_clocks} {
        lappend wrong "$name has a $type arc on $related, which is no clock pin"
      }
    }
  }
  result liberty_clocks_$view 1 "clock pins {$liberty_clocks}" $wrong

  # Compare the supply pins with the block and its ports
  set wrong {}
  set ground ""
  dict for {name value} $facts(supply_ports) {
    set type [expr {[lindex $value 0] == "POWER" ? "primary_power" : "primary_ground"}]
    if {$type == "primary_ground"} {
      set ground $name
    }
    if {![dict exists $pg_pins $name]} {
      lappend wrong "no pg_pin $name"
    } elseif {[dict get $pg_pins $name] != $type} {
      lappend wrong "pg_pin $name is [dict get $pg_pins $name], the block has $type"
    }
    if {![dict exists $voltages $name]} {
      lappend wrong "no voltage_map for $name"
    }
  }
  dict for {name type} $pg_pins {
    if {![dict exists $facts(supply_ports) $name]} {
      lappend wrong "pg_pin $name is no supply port of the block"
    }
  }
  set by_supply [dict create]
  dict for {name pin} $pins {
    if {![dict exists $facts(port_supplies) $name]} {
      continue
    }
    set expected [dict get $facts(port_supplies) $name]
    if {[dict get $pin power] != $expected || [dict get $pin ground] != $ground} {
      lappend wrong "$name related to [dict get $pin power] and [dict get $pin ground], its cells are on $expected and $ground"
    }
    dict incr by_supply [dict get $pin power]
  }
  result liberty_supplies_$view 1 \
    "pg_pins [join [lmap {name type} $pg_pins {format "%s %s" $name $type}] {, }], signal pins related to [join [lmap {name count} $by_supply {format "%s %d" $name $count}] {, }]" \
    $wrong

  set arcs {}
  dict for {name pin} $pins {
    foreach arc [dict get $pin arcs] {
      lappend arcs "$name [join $arc { }]"
    }
  }
  dict set arc_sets $view [lsort $arcs]
}

# Compare the arcs of the views
# Every view must time the same ports with the same kinds of arc.
set first [lindex $views 0]
set wrong {}
set without {}
dict for {name pin} [lindex [liberty_facts [file join $out tbu_$first.lib]] 0] {
  if {[llength [dict get $pin arcs]] == 0} {
    lappend without $name
  }
}
foreach view [lrange $views 1 end] {
  if {[dict exists $arc_sets $view] && [dict exists $arc_sets $first] \
      && [dict get $arc_sets $view] != [dict get $arc_sets $first]} {
    lappend wrong "tbu_$view.lib has other arcs than tbu_$first.lib"
  }
}
set kinds [dict create]
foreach arc [dict get $arc_sets $first] {
  dict incr kinds [lindex $arc 1]
}
result liberty_arcs 1 \
  "[join [lmap {kind count} $kinds {format "%d %s" $count $kind}] {, }] in each view, no arc on [llength $without] pins: [lsort $without]" \
  $wrong

# Read the kit's slow cells for the netlist
foreach library [setting HANDOFF_LIBS] {
  read_liberty $library
}

# Link the netlist
set netlist [file join $out tbu.v]
if {[catch {read_verilog $netlist} message] || [catch {link_design tbu} message]} {
  fail "cannot link $netlist: $message"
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
if {$cells != $facts(logical_cells) || $physical != 0} {
  lappend wrong "$cells cells for $facts(logical_cells) in the layout, $physical physical-only"
}
result netlist 1 "$cells cells for $facts(logical_cells) in the layout, [llength [$block getBTerms]] ports" $wrong

# Parse the instances of a netlist as written by write_verilog
# Each gives its cell and the nets on its supply pins.
proc instances_of {path supplies} {
  set found [dict create]
  set name ""
  foreach line [split [read_text $path] "\n"] {
    if {[regexp {^ ([A-Za-z]\w*) (\\\S+|\S+)\s+\(} $line -> cell name]} {
      set name [string trimleft $name \\]
      dict set found $name [list $cell]
    }
    if {$name == ""} {
      continue
    }
    foreach {match pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $line] {
      if {$pin in $supplies} {
        dict set found $name [concat [dict get $found $name] [list $pin [string trim $net]]]
      }
    }
    if {[regexp {\);\s*$} $line]} {
      set name ""
    }
  }
  return $found
}

# Compare the netlist with supply pins with the plain netlist and the layout
# It must hold the same cells, each powered as in the layout: the cells of
# the switched domain from VDD_MSAA, every other cell from VDD, and all from
# VSS.
set supply_names [dict keys $facts(supply_ports)]
set plain [instances_of $netlist {}]
set powered [instances_of [file join $out tbu_pg.v] $supply_names]
set switched [dict create]
foreach name $facts(switched_cells) {
  dict set switched $name 1
}
set wrong {}
set on [dict create]
dict for {name value} $powered {
  set cell [lindex $value 0]
  set pins [lrange $value 1 end]
  if {![dict exists $plain $name]} {
    lappend wrong "$name not in tbu.v"
    continue
  }
  if {[lindex [dict get $plain $name] 0] != $cell} {
    lappend wrong "$name is $cell, in tbu.v [lindex [dict get $plain $name] 0]"
  }
  set power [expr {[dict exists $switched $name] ? "VDD_MSAA" : "VDD"}]
  set expected [list VDD $power VSS VSS]
  foreach {pin net} $expected {
    if {![dict exists $pins $pin] || [dict get $pins $pin] != $net} {
      lappend wrong "$name has $pin on [expr {[dict exists $pins $pin] ? [dict get $pins $pin] : "nothing"}], the layout on $net"
    }
  }
  dict incr on $power
}
if {[dict size $powered] != [dict size $plain]} {
  lappend wrong "[dict size $powered] cells in tbu_pg.v, [dict size $plain] in tbu.v"
}
result netlist_supplies 1 \
  "[dict size $powered] cells, [join [lmap {net count} $on {format "%d on %s" $count $net}] {, }]" \
  $wrong

# Check the power domains against the netlist with supply pins
# Every cell under an element of a domain must be on the domain's primary
# power net, and every other cell on the primary net of the top domain. The
# layout's exceptions are always-on buffers named under u_msaa that only feed
# its inputs, and cells in the switched region that only feed the domain and
# its clamps.
set wrong {}
set counts {}
set primary [dict create]
foreach {line domain power} [regexp -all -inline -line \
    {^\s*set_domain_supply_net\s+(\S+)\s+-primary_power_net\s+(\S+)} $upf_text] {
  dict set primary $domain $power
}
set elements [dict create]
set top_domain ""
foreach {line domain members} [regexp -all -inline -line {^\s*create_power_domain\s+(\S+)\s+-elements\s+\{([^\}]*)\}} $upf_text] {
  if {![dict exists $primary $domain]} {
    lappend wrong "$domain has no primary power net"
    continue
  }
  foreach element $members {
    if {$element == "."} {
      set top_domain $domain
    } else {
      dict set elements $element $domain
    }
  }
}
if {$top_domain == "" || [dict size $elements] == 0} {
  lappend wrong "tbu.upf needs a top domain and at least one other"
}
set exceptions [dict create]
foreach name [concat $facts(always_on_inputs) $facts(switched_outside)] {
  dict set exceptions $name 1
}
set members [dict create]
set excepted 0
dict for {name value} $powered {
  set domain $top_domain
  dict for {element element_domain} $elements {
    if {[string first "$element/" $name] == 0} {
      set domain $element_domain
    }
  }
  dict incr members $domain
  set pins [lrange $value 1 end]
  set net [expr {[dict exists $pins VDD] ? [dict get $pins VDD] : "nothing"}]
  if {$domain == "" || $net == [dict get $primary $domain]} {
    continue
  }
  if {[dict exists $exceptions $name]} {
    incr excepted
  } else {
    lappend wrong "$name of $domain is on $net"
  }
}
foreach violation $facts(domain_violations) {
  lappend wrong "in the layout $violation"
}
result upf_domains 1 \
  "[join [lmap {domain count} $members {format "%s %d cells on %s" $domain $count [dict get $primary $domain]}] {, }], $excepted on the other net as the layout allows ([llength $facts(always_on_inputs)] always-on input buffers under u_msaa, [llength $facts(switched_outside)] region cells outside it)" \
  $wrong

# Read the constraints of each mode on the netlist
foreach mode $manifest(modes) {
  set sdc [file join $out tbu_$mode.sdc]
  set sdc_text [read_text $sdc]
  utl::teeStringBegin
  set read_error [catch {read_sdc $sdc} message]
  set read_log [utl::teeStringEnd]
  set wrong [regexp -all -inline -line {^\[WARNING STA-.*$} $read_log]
  if {$read_error} {
    lappend wrong "error $message"
  }

  # Compare the clocks with the timing views
  set clocks [dict get $mode_clocks $mode]
  set sources {}
  foreach clock $clocks {
    lappend sources {*}[lindex $clock 2]
  }
  if {[lsort -unique $sources] != $clock_ports} {
    lappend wrong "clocks on {[lsort -unique $sources]}, the timing views clock {$clock_ports}"
  }
  set derates [regexp -all -line {^set_timing_derate\s} $sdc_text]
  if {$derates == 0} {
    lappend wrong "no set_timing_derate"
  }
  result sdc_$mode 1 \
    "[join [lmap clock $clocks {format "%s %s ps" [lindex $clock 0] [lindex $clock 1]}] {, }], $derates derates" $wrong
}

# Compare the func clocks with the flow's constraints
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
set flow_sdc $manifest(flow_sdc)
set ours [mode_lines [read_text [file join $out tbu_func.sdc]]]
set theirs [mode_lines [read_text $flow_sdc]]
set wrong {}
foreach line $ours {
  if {$line ni $theirs} {
    lappend wrong "only in tbu_func.sdc: $line"
  }
}
foreach line $theirs {
  if {$line ni $ours} {
    lappend wrong "only in [file tail $flow_sdc]: $line"
  }
}
if {[llength $ours] == 0} {
  lappend wrong "tbu_func.sdc has no clock lines"
}
result sdc_flow 1 "[llength $ours] clock and derate lines of tbu_func.sdc against [file tail $flow_sdc]" $wrong

puts "handoff_check: $passed passed, $failed failed"
exit [expr {$failed > 0}]
