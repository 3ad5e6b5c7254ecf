# Hand-off timing view of one corner

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) == ""} {
    fail "$name is not set"
  }
  return $::env($name)
}
proc fail {message} {
  puts "handoff_timing: FAIL $message"
  exit 1
}
proc progress {message} {
  puts [format "handoff_timing: %s: \[%d s\] %s" $::corner [expr {[clock seconds] - $::started}] $message]
}

set started [clock seconds]
set corner [setting HANDOFF_CORNER]
set database [setting HANDOFF_DB]
set sdc [setting HANDOFF_SDC]
set parasitics [setting HANDOFF_PARASITICS]
set clock_tree_built [setting HANDOFF_CLOCK_TREE]
set liberty_out [setting HANDOFF_LIBERTY]
set_thread_count [setting HANDOFF_THREADS]

# Read this corner's cells
# Only one corner is loaded, because with several the fast view takes the
# slow clock-to-output delays and hides hold misses at the top.
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
set libraries [setting HANDOFF_LIBS]
progress "reading [llength $libraries] Liberty files"
foreach library $libraries {
  read_liberty $library
}

# Read the layout
progress "reading $database"
read_db $database
set block [ord::get_db_block]
if {$block == "NULL"} {
  fail "$database holds no block"
}
set unlinked {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {$signal_pins > 0 && [get_lib_cells -quiet */[$master getName]] == ""} {
    lappend unlinked [$master getName]
  }
}
if {[llength $unlinked] > 0} {
  fail "[llength $unlinked] instances have no $corner Liberty cell, such as [lrange [lsort -unique $unlinked] 0 4]"
}

# Load the parasitics
proc load_parasitics {parasitics} {
  if {$parasitics == "estimate"} {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
  } else {
    read_spef $parasitics
  }
}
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
set views_sdc [file join [setting HANDOFF_WORK] views_$corner.sdc]
set handle [open $views_sdc w]
puts -nonewline $handle $kept
close $handle
progress "$dropped set_driving_cell commands left out of $views_sdc"

# Read the constraints
# The SDC is read after the parasitics, because its port budgets count from
# the registers' mean clock arrival.
set ::clock_tree_built $clock_tree_built
utl::teeStringBegin
set read_error [catch {read_sdc $views_sdc} message]
set read_log [utl::teeStringEnd]
if {$read_error} {
  fail "cannot read $views_sdc: $message"
}
set warnings [regexp -all -inline -line {^\[WARNING STA-.*$} $read_log]
if {[llength $warnings] > 0} {
  fail "[llength $warnings] warnings while reading $views_sdc, the first: [lindex $warnings 0]"
}
progress "read $views_sdc"

# Load the parasitics again
# A port load set after the parasitics are read is timed wrongly until they
# are read once more.
load_parasitics $parasitics

# Check that every loaded net has its parasitics
# Unused inputs and unused macro outputs drive nothing, so they have no
# parasitics and are left out.
if {$parasitics != "estimate"} {
  utl::teeStringBegin
  report_parasitic_annotation -report_unannotated
  set annotation [utl::teeStringEnd]
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.} \
      $annotation -> listed listing partial]} {
    fail "cannot read the report of report_parasitic_annotation"
  }
  set names {}
  foreach line [split $listing "\n"] {
    if {[string trim $line] != ""} {
      lappend names [string trim $line]
    }
  }
  if {[llength $names] != $listed} {
    fail "report_parasitic_annotation counts $listed unannotated drivers and names [llength $names]"
  }
  set loaded {}
  foreach name $names {
    set bterm [$block findBTerm $name]
    if {$bterm != "NULL"} {
      set net [$bterm getNet]
    } else {
      set pin [get_pins -quiet $name]
      if {$pin == ""} {
        fail "unannotated driver $name is neither a pin nor a port"
      }
      set net [[sta::sta_to_db_pin $pin] getNet]
    }
    if {$net == "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend loaded $name
    }
  }
  if {[llength $loaded] > 0 || $partial > 0} {
    fail "[llength $loaded] loaded drivers have no parasitics and $partial only some, such as [lrange $loaded 0 4]"
  }
  progress "parasitics annotated on every loaded net, [expr {$listed - [llength $loaded]}] unloaded drivers left out"
}

# Report this corner's worst paths
progress [format "worst setup slack %.1f ps, worst hold slack %.1f ps" \
  [worst_slack -max] [worst_slack -min]]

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
# of its own, at the corner's voltage or at ground.
set supplies [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] == "POWER"} {
    dict set supplies [$bterm getName] primary_power
  } elseif {[$bterm getSigType] == "GROUND"} {
    dict set supplies [$bterm getName] primary_ground
  }
}
set handle [open $liberty_out]
set lines [split [read $handle] "\n"]
close $handle
set rewritten {}
set found [dict create]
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
  if {[regexp {^    pin\("([^"]+)"\) \{\s*$} $line -> name] && [dict exists $supplies $name]} {
    set supply $name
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
set handle [open $liberty_out w]
puts -nonewline $handle [join $rewritten "\n"]
close $handle
progress "supply pins [dict keys $supplies] at $voltage V"

# Write the constraints as read
if {[info exists ::env(HANDOFF_SDC_OUT)] && $::env(HANDOFF_SDC_OUT) != ""} {
  write_sdc -no_timestamp $::env(HANDOFF_SDC_OUT)
  progress "wrote $::env(HANDOFF_SDC_OUT)"
}
