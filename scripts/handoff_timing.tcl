# Hand-off timing views of one corner

set session handoff_timing
set started [clock seconds]
source [file join [file dirname [info script]] handoff_session.tcl]
source [file join [file dirname [info script]] handoff_ports.tcl]

set corner [setting HANDOFF_CORNER]
set session "handoff_timing: $corner"
set database [setting HANDOFF_DB]
set sdc [setting HANDOFF_SDC]
set parasitics [setting HANDOFF_PARASITICS]
set early_out [setting HANDOFF_EARLY]
set late_out [setting HANDOFF_LATE]
set work [setting HANDOFF_WORK]
set_thread_count [setting HANDOFF_THREADS]
source [file join $work facts.tcl]

# Read this corner alone
# With several corners loaded, the fast view would take the slow
# clock-to-output delays and hide hold misses at the top.
set block [read_block [setting HANDOFF_LIBS] $database]
progress "parasitics from $parasitics"
load_parasitics $parasitics

# Drop the driving cells from the constraints
# write_timing_model adds the clock port's driving cell to every arc, so the
# views are written without any, and the top times its own drivers.
set handle [open $sdc]
set text [read $handle]
close $handle
set kept {}
set command ""
set dropped 0
foreach line [split $text "\n"] {
  append command $line "\n"
  if {![info complete $command]} {
    continue
  }
  if {[regexp {^\s*set_driving_cell\s} $command]} {
    incr dropped
  } else {
    append kept $command
  }
  set command ""
}
if {[string trim $command] != ""} {
  fail "$sdc ends inside a command"
}
set views_sdc [file join $work views_$corner.sdc]
set handle [open $views_sdc w]
puts -nonewline $handle $kept
close $handle
progress "$dropped set_driving_cell commands left out of $views_sdc"

# Read the constraints without the port budgets
# The views are measured against the clock at each port. The budgets count
# from a register's clock pin, and OpenSTA cannot replace an input delay that
# has a reference pin, so both delay commands do nothing while the
# constraints are read. A port load set before the parasitics is timed
# wrongly until they are read once more.
rename ::set_input_delay ::handoff_set_input_delay
rename ::set_output_delay ::handoff_set_output_delay
set skipped 0
proc ::set_input_delay {args} {
  incr ::skipped
}
proc ::set_output_delay {args} {
  incr ::skipped
}
set ::clock_tree_built [setting HANDOFF_CLOCK_TREE]
set read_error [catch {read_constraints $views_sdc} message]
rename ::set_input_delay {}
rename ::set_output_delay {}
rename ::handoff_set_input_delay ::set_input_delay
rename ::handoff_set_output_delay ::set_output_delay
if {$read_error} {
  fail $message
}
load_parasitics $parasitics
progress "read $views_sdc without its $skipped port delay commands"
if {$parasitics != "estimate"} {
  progress "parasitics on every loaded net, [check_annotation $block] unloaded drivers left out"
}
progress [format "worst setup slack %.1f ps, worst hold slack %.1f ps" [worst_slack -max] [worst_slack -min]]

# Write the structure of the views
# write_timing_model gives the pins, the arcs and the load index of each
# output. Its values are replaced below, because it ignores the derates and
# gives one clock-to-output delay for the earliest and the latest change.
set structure [file join $work structure_$corner.lib]
set start [clock milliseconds]
write_timing_model -library_name tbu_$corner -cell_name tbu $structure
if {![file exists $structure] || [file size $structure] == 0} {
  fail "write_timing_model wrote nothing to $structure"
}
progress [format "wrote %s in %.1f s" $structure [expr {([clock milliseconds] - $start) / 1000.0}]]

# Turn the supply ports into supply pins
# write_timing_model lists VDD, VDD_MSAA and VSS as plain inputs, which the
# top would take for unconnected signals. Each becomes a pg_pin on a voltage
# of its own, and every signal pin names the supplies of the cells at its
# port.
set supplies [dict create]
set ground ""
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] == "POWER"} {
    dict set supplies [$bterm getName] primary_power
  } elseif {[$bterm getSigType] == "GROUND"} {
    dict set supplies [$bterm getName] primary_ground
    set ground [$bterm getName]
  }
}
if {$ground == "" || [llength [lsearch -all [dict values $supplies] primary_ground]] != 1} {
  fail "the block needs exactly one ground port, it has [dict keys $supplies]"
}
set handle [open $structure]
set lines [split [read $handle] "\n"]
close $handle
set rewritten {}
set found [dict create]
set related 0
set supply ""
set voltage ""
foreach line $lines {
  if {$supply != ""} {
    if {[regexp {^    \}\s*$} $line]} {
      lappend rewritten "    pg_pin(\"$supply\") {" "      voltage_name : $supply;" \
        "      pg_type : [dict get $supplies $supply];" "    }"
      dict set found $supply 1
      set supply ""
    } elseif {![regexp {^\s+(direction : input|capacitance : 0\.0+);\s*$} $line]} {
      fail "supply pin $supply in $structure has more than a direction and no load: $line"
    }
    continue
  }
  if {[regexp {^    pin\("([^"]+)"\) \{\s*$} $line -> name]} {
    if {[dict exists $supplies $name]} {
      set supply $name
      continue
    }
    if {![dict exists $facts(port_supplies) $name]} {
      fail "$structure has a pin $name that the block does not have"
    }
    lappend rewritten $line "      related_power_pin : \"[dict get $facts(port_supplies) $name]\";" \
      "      related_ground_pin : \"$ground\";"
    incr related
    continue
  }
  lappend rewritten $line
  if {[regexp {^\s*nom_voltage\s*:\s*([0-9.]+);} $line -> voltage]} {
    dict for {name type} $supplies {
      lappend rewritten "  voltage_map($name, [expr {$type == "primary_ground" ? 0.0 : $voltage}]);"
    }
  }
}
if {$voltage == "" || [dict size $found] != [dict size $supplies]} {
  fail "$structure lacks nom_voltage or some of the supply pins [dict keys $supplies]"
}
if {$related != [dict size $facts(port_supplies)]} {
  fail "$structure names the supplies of $related signal pins, the block has [dict size $facts(port_supplies)]"
}
set lines $rewritten
progress "supply pins [dict keys $supplies] at $voltage V, related supplies on $related signal pins"

# Find the arcs and the load index of each output
set load_index [dict create]
foreach line $lines {
  if {[regexp {^\s*lu_table_template\((\w+)\)} $line -> template]} {
    continue
  }
  if {[info exists template] && [regexp {^\s*index_1\("([^"]+)"\);} $line -> values]} {
    dict set load_index $template [lmap value [split $values ,] {string trim $value}]
    unset template
  }
}
set input_clocks [dict create]
set hold_arcs [dict create]
set output_clocks [dict create]
set output_template [dict create]
set tree_clocks {}
set pin ""
foreach line $lines {
  if {[regexp {^    pin\("([^"]+)"\) \{} $line -> pin]} {
    set arc_related ""
    continue
  }
  if {[regexp {related_pin : "([^"]+)";} $line -> arc_related]} {
    continue
  }
  if {[regexp {timing_type : (\w+);} $line -> type]} {
    switch -regexp -- $type {
      {^(setup|hold)_rising$} {
        dict lappend input_clocks $pin $arc_related
        if {$type == "hold_rising"} {
          dict set hold_arcs $pin 1
        }
      }
      {^rising_edge$} {
        dict set output_clocks $pin $arc_related
      }
      {^(min|max)_clock_tree_path$} {
        lappend tree_clocks $pin
      }
      default {
        fail "$structure has a $type arc on $pin, which the views do not handle"
      }
    }
    continue
  }
  if {[regexp {^\s+cell_rise\((\w+)\)} $line -> template] && [dict exists $output_clocks $pin] \
      && ![dict exists $output_template $pin]} {
    if {![dict exists $load_index $template]} {
      fail "$pin uses table template $template, which $structure does not define"
    }
    dict set output_template $pin $template
  }
}
dict for {name clocks} $input_clocks {
  dict set input_clocks $name [lsort -unique $clocks]
}
set tree_clocks [lsort -unique $tree_clocks]
set port_of [dict create]
foreach name [concat [dict keys $input_clocks] [dict keys $output_clocks]] {
  dict set port_of $name [get_ports $name]
}
if {[dict size $output_template] != [dict size $output_clocks]} {
  fail "[dict size $output_clocks] outputs have clock-to-output arcs and [dict size $output_template] a load table"
}
progress "[dict size $input_clocks] inputs with checks, [dict size $output_clocks] outputs with clock-to-output arcs, clock pins $tree_clocks"

# Constrain every port against the clock at its port
# Without uncertainty, the slack at an input counts from the capture edge and
# the arrival at an output from the launch edge, as the views need them.
foreach clock [all_clocks] {
  set_clock_uncertainty -setup 0 $clock
  set_clock_uncertainty -hold 0 $clock
}
dict for {name clocks} $input_clocks {
  set add {}
  foreach clock $clocks {
    set_input_delay 0 -clock [get_clocks $clock] {*}$add [get_ports $name]
    set add -add_delay
  }
}
dict for {name clock} $output_clocks {
  set_output_delay 0 -clock [get_clocks $clock] [get_ports $name]
}

# Find the edge that each input is checked against
# A setup check counts from the next capture edge and a hold check from the
# launch edge. A path under set_max_delay counts from its bound, and the
# capture latency is left out, because every such bound in the constraints
# ignores the clock latency.
proc ps {seconds} {
  return [expr {[sta::time_sta_ui $seconds]}]
}
proc worst_end {port side} {
  set worst ""
  foreach end [find_timing_paths -from $port -path_delay $side -group_path_count 1000 -endpoint_path_count 1] {
    if {[$end target_clk] == "NULL"} {
      continue
    }
    if {$worst == "" || [$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  return $worst
}
set setup_edge [dict create]
set hold_edge [dict create]
set bounded {}
set bounded_names {}
dict for {name clocks} $input_clocks {
  set port [get_ports $name]
  set end [worst_end $port max]
  if {$end == ""} {
    fail "no constrained setup path from $name"
  }
  set edge [expr {[ps [$end data_required_time]] + [ps [$end margin]]}]
  if {[$end is_path_delay]} {
    lappend bounded [format "%s %.1f ps" $name $edge]
    lappend bounded_names $name
  } else {
    set edge [expr {$edge - [ps [$end target_clk_delay]]}]
  }
  dict set setup_edge $name $edge
  set end [worst_end $port min]
  if {$end != ""} {
    dict set hold_edge $name [expr {[ps [$end data_required_time]] - [ps [$end margin]] - [ps [$end target_clk_delay]]}]
  } elseif {[dict exists $hold_arcs $name]} {
    fail "$name has a hold arc and no constrained hold path"
  }
}
set edges [lsort -unique [lmap value [dict values $setup_edge] {format %.1f $value}]]
progress "setup counts from [join $edges {, }] ps, hold from [lsort -unique [lmap value [dict values $hold_edge] {format %.1f $value}]] ps; set_max_delay bounds [llength $bounded] inputs: $bounded"

# Measure every port at one setting of slews and loads
# Each input gives its setup and hold constraint for a rising and a falling
# data pin, or an empty value where no check is reached, and each output the
# earliest and latest delay and transition of a rise and a fall. OpenSTA
# reports a port that no path reaches with a slack or an arrival beyond
# 1e29. An input under set_max_delay is read path by path, because the bound
# also reaches pins held by case analysis.
proc measure_ports {} {
  set found [dict create]
  dict for {name clocks} $::input_clocks {
    set port [dict get $::port_of $name]
    set values {}
    foreach rise_fall {rise fall} {
      if {$name in $::bounded_names} {
        set slack [clocked_slack $port max $rise_fall]
      } else {
        set slack [get_property $port slack_max_$rise_fall]
      }
      if {$slack == "" || abs($slack) > 1e29} {
        lappend values ""
      } else {
        lappend values [expr {[dict get $::setup_edge $name] - $slack}]
      }
    }
    foreach rise_fall {rise fall} {
      set slack ""
      if {[dict exists $::hold_edge $name]} {
        set slack [get_property $port slack_min_$rise_fall]
      }
      if {$slack == "" || abs($slack) > 1e29} {
        lappend values ""
      } else {
        lappend values [expr {-$slack - [dict get $::hold_edge $name]}]
      }
    }
    dict set found $name $values
  }
  dict for {name clock} $::output_clocks {
    set port [dict get $::port_of $name]
    set pin [sta::get_port_pin $port]
    set values {}
    foreach side {min max} {
      foreach rise_fall {rise fall} {
        set arrival [get_property $pin arrival_${side}_$rise_fall]
        if {abs($arrival) > 1e29} {
          fail "no path to a $rise_fall at $name"
        }
        lappend values $arrival
      }
      foreach rise_fall {rise fall} {
        lappend values [get_property $port slew_${side}_$rise_fall]
      }
    }
    dict set found $name $values
  }
  return $found
}

# Measure the clock arrival at every clock pin of a register or macro
proc measure_latency {} {
  set found [dict create]
  foreach clock $::tree_clocks {
    set values {}
    foreach side {min max} {
      foreach rise_fall {rise fall} {
        set arrivals {}
        foreach pin [all_registers -clock $clock -clock_pins] {
          lappend arrivals [get_property $pin arrival_${side}_$rise_fall]
        }
        if {[llength $arrivals] == 0} {
          fail "clock $clock reaches no register"
        }
        lappend values [tcl::mathfunc::$side {*}$arrivals]
      }
    }
    dict set found $clock $values
  }
  return $found
}

# Set the slew at every data input and the load on every output
# The transitions follow the kit's index, and each output takes the loads of
# its own table template. OpenSTA keeps the reduced parasitics of a net with
# the port load that they were reduced with, so the parasitics are read again
# after every change of the loads.
set transitions {5 10 20 40 80 160 320}
set clock_ports [get_ports $tree_clocks]
set data_inputs [get_ports [dict keys $input_clocks]]
proc set_column {step} {
  set_input_transition [value_at $::transitions $step] $::data_inputs
  dict for {name template} $::output_template {
    set_load -pin_load [value_at [dict get $::load_index $template] $step] [dict get $::port_of $name]
  }
  load_parasitics $::parasitics
}

# Find an index value, or the geometric mean of two neighbours
proc value_at {index step} {
  if {$step == int($step)} {
    return [lindex $index $step]
  }
  set low [lindex $index [expr {int($step)}]]
  set high [lindex $index [expr {int($step) + 1}]]
  return [expr {sqrt($low * $high)}]
}

# Measure the block on the index points
set points [llength $transitions]
foreach template [dict keys $load_index] {
  if {[llength [dict get $load_index $template]] != $points} {
    fail "template $template has [llength [dict get $load_index $template]] loads, the views need $points"
  }
}
set start [clock seconds]
for {set column 0} {$column < $points} {incr column} {
  set_column $column
  for {set row 0} {$row < $points} {incr row} {
    set_input_transition [lindex $transitions $row] $clock_ports
    set grid($row,$column) [measure_ports]
    if {$column == 0} {
      set latency($row) [measure_latency]
    }
  }
  progress "index point $column of the loads and data transitions measured, [expr {[clock seconds] - $start}] s"
}

# Interpolate a table at a point between its index values
# A timer interpolates linearly in both index values, so the guard below is
# found with the same arithmetic.
proc interpolate {x_index y_index table x y} {
  set column [expr {min(max(0, [lsearch -sorted -real -bisect $y_index $y]), [llength $y_index] - 2)}]
  set row [expr {min(max(0, [lsearch -sorted -real -bisect $x_index $x]), [llength $x_index] - 2)}]
  lassign [lrange $x_index $row $row+1] x0 x1
  lassign [lrange $y_index $column $column+1] y0 y1
  set u [expr {($x - $x0) / ($x1 - $x0)}]
  set v [expr {($y - $y0) / ($y1 - $y0)}]
  set low [expr {(1 - $v) * [lindex $table $row $column] + $v * [lindex $table $row $column+1]}]
  set high [expr {(1 - $v) * [lindex $table $row+1 $column] + $v * [lindex $table $row+1 $column+1]}]
  return [expr {(1 - $u) * $low + $u * $high}]
}

# Collect one value of a port over the index points
proc table_of {name position} {
  set table {}
  for {set row 0} {$row < $::points} {incr row} {
    set line {}
    for {set column 0} {$column < $::points} {incr column} {
      set value [lindex [dict get $::grid($row,$column) $name] $position]
      if {$value == ""} {
        fail "$name has an arc that was not measured at every index point"
      }
      lappend line $value
    }
    lappend table $line
  }
  return $table
}

# Measure between the index points
# Each value is measured again in the middle of every square of the index.
# Where interpolation reads better than the block there, the four corners of
# the square move by that amount toward the safe side, so the guard is as
# large as the error it covers and no larger. Inputs give setup and hold for
# a rising and a falling pin, outputs the earliest delay and transition of a
# rise and a fall, then the latest.
set kinds {setup setup hold hold}
set output_kinds {early_delay early_delay early_transition early_transition late_delay late_delay late_transition late_transition}
set start [clock seconds]
for {set column 0} {$column < $points - 1} {incr column} {
  set_column [expr {$column + 0.5}]
  for {set row 0} {$row < $points - 1} {incr row} {
    set clock_transition [value_at $transitions [expr {$row + 0.5}]]
    set_input_transition $clock_transition $clock_ports
    set middle($row,$column) [measure_ports]
  }
  progress "between the index points, column $column measured, [expr {[clock seconds] - $start}] s"
}

# Find the guard of every value on the index points
set guard_of [dict create]
set largest [dict create]
dict for {name values} $middle(0,0) {
  if {[dict exists $input_clocks $name]} {
    set y_index $transitions
    set names $kinds
  } else {
    set y_index [dict get $load_index [dict get $output_template $name]]
    set names $output_kinds
  }
  foreach kind $names position [lsearch -all $names *] {
    if {[lindex $values $position] == ""} {
      continue
    }
    set table [table_of $name $position]
    set errors [dict create]
    for {set row 0} {$row < $points - 1} {incr row} {
      for {set column 0} {$column < $points - 1} {incr column} {
        set x [value_at $transitions [expr {$row + 0.5}]]
        set y [value_at $y_index [expr {$column + 0.5}]]
        set value [lindex [dict get $middle($row,$column) $name] $position]
        if {$value == ""} {
          fail "$name was not measured in the middle of square $row,$column"
        }
        set read [interpolate $transitions $y_index $table $x $y]
        set better [expr {[string match early_* $kind] ? $read - $value : $value - $read}]
        dict set errors $row,$column [expr {max(0.0, $better)}]
        if {![dict exists $largest $kind] || $better > [lindex [dict get $largest $kind] 0]} {
          dict set largest $kind [list $better [format "%s at %.1f ps and %.2f" $name $x $y]]
        }
      }
    }
    set rows {}
    for {set row 0} {$row < $points} {incr row} {
      set line {}
      for {set column 0} {$column < $points} {incr column} {
        set amount 0.0
        foreach square [list [expr {$row - 1}],[expr {$column - 1}] [expr {$row - 1}],$column \
            $row,[expr {$column - 1}] $row,$column] {
          if {[dict exists $errors $square]} {
            set amount [expr {max($amount, [dict get $errors $square])}]
          }
        }
        lappend line $amount
      }
      lappend rows $line
    }
    dict set guard_of $name $position $rows
  }
}
dict for {kind found} $largest {
  lassign $found amount where
  progress [format "interpolation reads %s up to %.2f ps better than the block, %s" $kind $amount $where]
}

# Record the measurements
set handle [open [file join $work measured_$corner.tcl] w]
puts $handle [list set measured(transitions) $transitions]
puts $handle [list set measured(load_index) $load_index]
puts $handle [list set measured(output_template) $output_template]
foreach key [lsort [array names grid]] {
  puts $handle [list set measured(grid,$key) $grid($key)]
}
foreach key [lsort [array names middle]] {
  puts $handle [list set measured(middle,$key) $middle($key)]
}
puts $handle [list set measured(guard) $guard_of]
close $handle

# Write a table of values
proc table_lines {indent template x_index y_index rows} {
  set found [list "$indent  index_1(\"[join [lmap value $x_index {format %.5f $value}] {, }]\");"]
  if {$y_index != ""} {
    lappend found "$indent  index_2(\"[join [lmap value $y_index {format %.5f $value}] {, }]\");"
  }
  set quoted [lmap line $rows {format {"%s"} [join [lmap value $line {format %.5f $value}] ,]}]
  lappend found "$indent  values([join $quoted ", \\\n$indent         "]);"
  return $found
}

# Move every value of a table by its guard toward the safe side
proc guarded {name position sign} {
  set rows {}
  foreach line [table_of $name $position] guards [dict get $::guard_of $name $position] {
    lappend rows [lmap value $line amount $guards {expr {$value + $sign * $amount}}]
  }
  return $rows
}

# Write the early and the late view
# Both views carry the same input checks and clock latency, so either view
# is safe for them, and differ only in the clock-to-output delay and
# transition. An output pin has no capacitance, because its tables count
# from the load outside the block and OpenSTA adds the capacitance of a
# driving pin to its load.
set positions {cell_rise 0 cell_fall 1 rise_transition 2 fall_transition 3}
set constraint_positions {rise_constraint 0 fall_constraint 1}
foreach view {early late} out [list $early_out $late_out] {
  set written {}
  set pin ""
  set direction ""
  set skip ""
  set templates_written 0
  foreach line $lines {
    if {$skip != ""} {
      if {[regexp "^$skip\\\}\\s*\$" $line]} {
        set skip ""
      }
      continue
    }
    if {[regexp {^library \((\w+)\)} $line]} {
      lappend written "library (tbu_${corner}_$view) \{"
      continue
    }
    if {[regexp {^\s*comment\s*:} $line]} {
      lappend written "  comment : \"Afton-TBU $view view at the $corner corner, with the block's derates, written by scripts/handoff.sh\";"
      continue
    }
    if {[regexp {^(\s*)lu_table_template\(} $line -> indent]} {
      set skip $indent
      if {!$templates_written} {
        set templates_written 1
        lappend written "  lu_table_template(constraint_template) {" \
          "    variable_1 : related_pin_transition;" "    variable_2 : constrained_pin_transition;" \
          {*}[lrange [table_lines "  " "" $transitions $transitions {}] 0 1] "  }"
        lappend written "  lu_table_template(latency_template) {" "    variable_1 : input_net_transition;" \
          [lindex [table_lines "  " "" $transitions "" {}] 0] "  }"
        dict for {template index} $load_index {
          lappend written "  lu_table_template(delay_$template) {" "    variable_1 : input_net_transition;" \
            "    variable_2 : total_output_net_capacitance;" \
            {*}[lrange [table_lines "  " "" $transitions $index {}] 0 1] "  }"
        }
      }
      continue
    }
    if {[regexp {^    pin\("([^"]+)"\) \{} $line -> pin]} {
      lappend written $line
      set direction ""
      continue
    }
    regexp {^\s+direction : (\w+);} $line -> direction
    if {$direction == "output" && [regexp {^(\s+)capacitance : } $line -> indent]} {
      lappend written "${indent}capacitance : 0.0000;"
      continue
    }
    if {[regexp {timing_type : (\w+);} $line -> type]} {
      lappend written $line
      continue
    }
    if {![regexp {^(\s+)(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\(\w+\) \{\s*$} \
        $line -> indent group]} {
      lappend written $line
      continue
    }
    set skip $indent
    switch -regexp -- $type {
      {^setup_rising$} {
        set position [dict get $constraint_positions $group]
        set rows [guarded $pin $position 1]
        lappend written "${indent}$group\(constraint_template) \{" \
          {*}[table_lines $indent "" $transitions $transitions $rows] "$indent\}"
      }
      {^hold_rising$} {
        set position [expr {[dict get $constraint_positions $group] + 2}]
        set rows [guarded $pin $position 1]
        lappend written "${indent}$group\(constraint_template) \{" \
          {*}[table_lines $indent "" $transitions $transitions $rows] "$indent\}"
      }
      {^rising_edge$} {
        set position [dict get $positions $group]
        if {$view == "late"} {
          set rows [guarded $pin [expr {$position + 4}] 1]
        } else {
          set rows [guarded $pin $position -1]
        }
        if {$position >= 2} {
          set rows [lmap line $rows {lmap value $line {expr {max($value, 0.0)}}}]
        }
        set template [dict get $output_template $pin]
        lappend written "${indent}$group\(delay_$template) \{" \
          {*}[table_lines $indent "" $transitions [dict get $load_index $template] $rows] "$indent\}"
      }
      {^(min|max)_clock_tree_path$} {
        set side [expr {$type == "min_clock_tree_path" ? 0 : 2}]
        set position [expr {$side + ($group == "cell_rise" ? 0 : 1)}]
        set values {}
        for {set row 0} {$row < $points} {incr row} {
          lappend values [lindex [dict get $latency($row) $pin] $position]
        }
        lappend written "${indent}$group\(latency_template) \{" \
          {*}[table_lines $indent "" $transitions "" [list $values]] "$indent\}"
      }
    }
  }
  if {!$templates_written} {
    fail "$structure defines no table template"
  }
  set handle [open $out w]
  puts $handle [join $written "\n"]
  close $handle
  progress "wrote $out"
}

# Report the range of each view
foreach clock $tree_clocks {
  lassign [dict get $latency(0) $clock] early_rise early_fall late_rise late_fall
  progress [format "%s arrival at its registers %.1f to %.1f ps with derates, at a clock transition of %d ps" \
    $clock $early_rise $late_rise [lindex $transitions 0]]
}
