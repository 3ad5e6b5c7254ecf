# Hand-off timing view of one corner

set session handoff_timing
set started [clock seconds]
source [file join [file dirname [info script]] handoff_session.tcl]

set corner [setting HANDOFF_CORNER]
set session "handoff_timing: $corner"
set database [setting HANDOFF_DB]
set sdc [setting HANDOFF_SDC]
set parasitics [setting HANDOFF_PARASITICS]
set liberty_out [setting HANDOFF_LIBERTY]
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

# Read the constraints
# The port budgets count from the registers' mean clock arrival, which needs
# the parasitics, and a port load set after them is timed wrongly until they
# are read once more.
set ::clock_tree_built [setting HANDOFF_CLOCK_TREE]
read_constraints $views_sdc
load_parasitics $parasitics
progress "read $views_sdc"
if {$parasitics != "estimate"} {
  progress "parasitics on every loaded net, [check_annotation $block] unloaded drivers left out"
}
progress [format "worst setup slack %.1f ps, worst hold slack %.1f ps" [worst_slack -max] [worst_slack -min]]

# Write the timing model
set start [clock milliseconds]
write_timing_model -library_name tbu_$corner -cell_name tbu $liberty_out
if {![file exists $liberty_out] || [file size $liberty_out] == 0} {
  fail "write_timing_model wrote nothing to $liberty_out"
}
progress [format "wrote %s in %.1f s" $liberty_out [expr {([clock milliseconds] - $start) / 1000.0}]]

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
set handle [open $liberty_out]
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
      fail "supply pin $supply in $liberty_out has more than a direction and no load: $line"
    }
    continue
  }
  if {[regexp {^    pin\("([^"]+)"\) \{\s*$} $line -> name]} {
    if {[dict exists $supplies $name]} {
      set supply $name
      continue
    }
    if {![dict exists $facts(port_supplies) $name]} {
      fail "$liberty_out has a pin $name that the block does not have"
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
  fail "$liberty_out lacks nom_voltage or some of the supply pins [dict keys $supplies]"
}
if {$related != [dict size $facts(port_supplies)]} {
  fail "$liberty_out names the supplies of $related signal pins, the block has [dict size $facts(port_supplies)]"
}
set handle [open $liberty_out w]
puts -nonewline $handle [join $rewritten "\n"]
close $handle
progress "supply pins [dict keys $supplies] at $voltage V, related supplies on $related signal pins"

# Measure the block's own timing for the model check
# Each group gives its worst setup and its worst hold path, first with the
# derates as signed off and then without them, as the model sees the block.
# The external delay of each path is its arrival at an input port, or for an
# output the delay that gives the same required time against an ideal clock,
# so that the model can be timed under the same conditions.
set groups {
  fragment input {frag_valid frag_quad[*] frag_color[*] frag_coverage[*] frag_tile_end}
  out_ready input {out_ready}
  ahb input {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready}
  frag_ready output {frag_ready}
  writeout output {out_valid out_data[*] out_address[*] out_kind[*] out_last}
  ahb output {hreadyout hresp hrdata[*]}
  power_request output {msaa_power_request}
}

# Find the worst constrained path from or to some ports
proc worst_end {direction ports side} {
  set option [expr {$direction == "input" ? "-from" : "-to"}]
  set worst ""
  foreach end [find_timing_paths $option $ports -path_delay $side -group_path_count 1 -sort_by_slack] {
    if {[$end target_clk] == "NULL"} {
      continue
    }
    if {$worst == "" || [$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  return $worst
}

proc ps {seconds} {
  return [format %.3f [sta::time_sta_ui $seconds]]
}

# Measure a port's slack and external delay
proc measure {direction port side} {
  set end [worst_end $direction [get_ports $port] $side]
  if {$end == ""} {
    fail "no constrained $side path [expr {$direction == "input" ? "from" : "to"}] $port"
  }
  set clock [$end target_clk]
  if {$direction == "input"} {
    set external [ps [[[$end path] start_path] arrival]]
    set other [get_full_name [$end pin]]
  } else {
    set other [get_full_name [[[$end path] start_path] pin]]
    set external [expr {-[ps [$end data_required_time]]}]
    if {$side == "max"} {
      set external [expr {$external + [ps [$clock period]]}]
    }
  }
  return [list [ps [$end slack]] [get_name $clock] $external $other]
}

# Pick each group's worst port with the derates
set rows {}
foreach {group direction patterns} $groups {
  set ports [get_ports $patterns]
  foreach side {max min} {
    set end [worst_end $direction $ports $side]
    if {$end == ""} {
      fail "group $group has no constrained $side path"
    }
    if {$direction == "input"} {
      set port [get_full_name [[[$end path] start_path] pin]]
    } else {
      set port [get_full_name [$end pin]]
    }
    lassign [measure $direction $port $side] derated
    lappend rows [list $group $direction $port $side $derated]
  }
}

# Measure the clock arrival at every clock pin of a register or macro
proc latencies {} {
  set found {}
  foreach clock {gclk hclk} {
    set early {}
    set late {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      lappend early [get_property $pin arrival_min_rise]
      lappend late [get_property $pin arrival_max_rise]
    }
    if {[llength $early] == 0} {
      fail "clock $clock reaches no register"
    }
    dict set found $clock [list [format %.3f [tcl::mathfunc::min {*}$early]] [format %.3f [tcl::mathfunc::max {*}$late]]]
  }
  return $found
}
set derated_latencies [latencies]

# Measure the same paths without derates
unset_timing_derate
set measured {}
foreach row $rows {
  lassign $row group direction port side derated
  lassign [measure $direction $port $side] slack clock external other
  lappend measured [list $group $direction $port $side $clock $derated $slack $external $other]
}
set latencies [latencies]

# Record the clocks as the timer holds them
set written [file join $work written_$corner.sdc]
write_sdc -no_timestamp $written
set handle [open $written]
set written_text [read $handle]
close $handle
set clocks {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set clock_row [list $name [get_property $clock period]]
  foreach side {setup hold} {
    if {![regexp -line "^set_clock_uncertainty -$side (\\S+) $name\\s*\$" $written_text -> uncertainty]} {
      fail "$written gives no $side uncertainty of $name"
    }
    lappend clock_row $uncertainty
  }
  lappend clocks $clock_row
}

# Record the load on each measured output
set loads [dict create]
foreach {line load port} [regexp -all -inline -line {^set_load -pin_load (\S+) \[get_ports \{([^\}]+)\}\]} $written_text] {
  dict set loads $port $load
}
set paths {}
foreach row $measured {
  set port [lindex $row 2]
  if {[lindex $row 1] == "output" && ![dict exists $loads $port]} {
    fail "$written gives no load on $port"
  }
  lappend paths [concat $row [list [expr {[dict exists $loads $port] ? [dict get $loads $port] : 0}]]]
}

# Write the measurements for the model check
set handle [open [file join $work block_$corner.tcl] w]
puts $handle [list set block(corner) $corner]
puts $handle [list set block(parasitics) $parasitics]
puts $handle [list set block(clocks) $clocks]
puts $handle [list set block(paths) $paths]
puts $handle [list set block(latencies) $latencies]
puts $handle [list set block(derated_latencies) $derated_latencies]
close $handle
foreach row $measured {
  lassign $row group direction port side clock derated slack external other
  progress [format "%s %s %s: slack %.1f ps, %.1f ps without derates" $direction $port \
    [expr {$side == "max" ? "setup" : "hold"}] $derated $slack]
}
dict for {clock range} $latencies {
  progress [format "%s arrival at its registers %.1f to %.1f ps without derates" $clock {*}$range]
}
