# Timing model against the block

set session handoff_model
set started [clock seconds]
source [file join [file dirname [info script]] handoff_session.tcl]

set out [setting HANDOFF_OUT]
set work [file join $out work]
set corner [setting HANDOFF_CORNER]
set session "handoff_model: $corner"
set tolerance [setting HANDOFF_TOLERANCE_PS]
set measurements [file join $work block_$corner.tcl]
if {![file exists $measurements]} {
  fail "no measurements of the block in $measurements"
}
source $measurements

# Read the model
set liberty [file join $out tbu_$corner.lib]
if {![file exists $liberty]} {
  fail "no model $liberty"
}
read_liberty $liberty
set cell [get_lib_cells -quiet tbu_$corner/tbu]
if {$cell == ""} {
  fail "$liberty holds no cell tbu in library tbu_$corner"
}

# Wrap the model in a top of its own
set names {}
set declarations {}
set connections {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  set name [$port name]
  if {[$port is_pwr_gnd]} {
    continue
  }
  set range ""
  if {[$port is_bus]} {
    set indices {}
    set members [$port member_iterator]
    while {[$members has_next]} {
      regexp {\[(\d+)\]$} [[$members next] name] -> index
      lappend indices $index
    }
    $members finish
    set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
  }
  lappend names $name
  lappend declarations "  [get_property $port direction] $range$name;"
  lappend connections ".$name\($name\)"
}
$ports finish
set wrapper [file join $work model_top_$corner.v]
set handle [open $wrapper w]
puts $handle "module model_top ([join $names {, }]);"
puts $handle [join $declarations "\n"]
puts $handle "  tbu u_block ([join $connections {, }]);"
puts $handle "endmodule"
close $handle
read_verilog $wrapper
link_design model_top

# Apply the block's clocks and the external delays that it was timed with
# The clocks are propagated, because the model's arcs count from the clock
# pins inside the block, and its clock tree arcs add the insertion delay only
# to a propagated clock.
set uncertainties [dict create]
foreach row $block(clocks) {
  lassign $row name period setup_uncertainty hold_uncertainty
  create_clock -name $name -period $period [get_ports $name]
  set_propagated_clock [get_clocks $name]
  set_clock_uncertainty -setup $setup_uncertainty [get_clocks $name]
  set_clock_uncertainty -hold $hold_uncertainty [get_clocks $name]
  dict set uncertainties $name [list $setup_uncertainty $hold_uncertainty]
}
foreach row $block(paths) {
  lassign $row group direction port side clock derated slack external other load
  lassign [dict get $uncertainties $clock] setup_uncertainty hold_uncertainty
  if {$direction == "input"} {
    set_input_delay -clock $clock -$side $external [get_ports $port]
  } else {
    set_load -pin_load $load [get_ports $port]
    if {$side == "max"} {
      set_output_delay -clock $clock -max [expr {$external - $setup_uncertainty}] [get_ports $port]
    } else {
      set_output_delay -clock $clock -min [expr {$external + $hold_uncertainty}] [get_ports $port]
    }
  }
}

# Compare the paths
# The checks at the inputs and the clock latency must agree within the
# tolerance. A clock-to-output arc holds one delay for the earliest and the
# latest change, so the outputs are only measured: a lower slack in the model
# is on the safe side, and a higher one is marked optimistic.
set results {}
set failed 0
set optimistic 0
proc result {label check derated block model held} {
  if {$model == ""} {
    lappend ::results [list $::corner $label $check $derated $block "none" "" FAIL]
    incr ::failed
    return
  }
  set difference [expr {$model - $block}]
  if {abs($difference) <= $::tolerance} {
    set verdict PASS
  } elseif {$held} {
    set verdict FAIL
    incr ::failed
  } elseif {$difference < 0} {
    set verdict "model pessimistic"
  } else {
    set verdict "model optimistic"
    incr ::optimistic
  }
  lappend ::results [list $::corner $label $check [format %.1f $derated] [format %.1f $block] \
    [format %.1f $model] [format %+.1f $difference] $verdict]
}
foreach row $block(paths) {
  lassign $row group direction port side clock derated slack external other load
  set option [expr {$direction == "input" ? "-from" : "-to"}]
  set worst ""
  foreach end [find_timing_paths $option [get_ports $port] -path_delay $side -group_path_count 1] {
    set value [sta::time_sta_ui [$end slack]]
    if {$worst == "" || $value < $worst} {
      set worst $value
    }
  }
  set label [expr {$direction == "input" ? "$port to register" : "register to $port"}]
  result $label [expr {$side == "max" ? "setup slack" : "hold slack"}] $derated $slack $worst \
    [expr {$direction == "input"}]
}

# Compare the clock latency at the clock pins
# The model gives the earliest and latest arrival of a rising clock edge at
# the clock pins of registers and macros.
set handle [open $liberty]
set lines [split [read $handle] "\n"]
close $handle
proc tree_paths {lines clock} {
  set found [dict create]
  set inside 0
  set kind ""
  foreach line $lines {
    if {[regexp {^    (pin|bus)\("([^"]+)"\)} $line -> group name]} {
      set inside [expr {$group == "pin" && $name == $clock}]
      continue
    }
    if {!$inside} {
      continue
    }
    if {[regexp {timing_type : (min|max)_clock_tree_path;} $line -> kind]} {
      continue
    }
    if {$kind != "" && [regexp {^\s*cell_rise\(} $line]} {
      set rise 1
      continue
    }
    if {$kind != "" && [info exists rise] && [regexp {values\("([-0-9.]+)"\)} $line -> value]} {
      dict set found $kind $value
      set kind ""
      unset rise
    }
  }
  return [list [expr {[dict exists $found min] ? [dict get $found min] : ""}] \
    [expr {[dict exists $found max] ? [dict get $found max] : ""}]]
}
foreach {clock range} $block(latencies) {
  set model [tree_paths $lines $clock]
  foreach kind {earliest latest} block_value $range derated_value [dict get $block(derated_latencies) $clock] \
      model_value $model {
    result "$clock latency, $kind clock pin" arrival $derated_value $block_value $model_value 1
  }
}

# Write this corner's rows
set handle [open [file join $work model_check_$corner.tsv] w]
foreach row $results {
  puts $handle [join $row "\t"]
  puts "$session: [lindex $row end] [lindex $row 1], [lindex $row 2]: block [lindex $row 4] ps, model [lindex $row 5] ps"
}
close $handle
puts "$session: $failed of [llength $results] rows fail, $optimistic output rows where the model is optimistic"
exit [expr {$failed > 0}]
