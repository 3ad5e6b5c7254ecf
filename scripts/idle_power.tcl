# Standard-cell power from an activity table

set_thread_count 4
set root [file normalize [file join [file dirname [info script]] ..]]
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) == ""} {
    fail "$name is not set"
  }
  return $::env($name)
}
proc fail {message} {
  puts "idle_power: FAIL $message"
  exit 1
}

# Read the design
set database [setting POWER_DB]
set activity [setting POWER_ACTIVITY]
set label [setting POWER_LABEL]
foreach file [list $database $activity] {
  if {![file exists $file]} {
    fail "no file $file"
  }
}
puts "idle_power: $label: reading $database"
read_db $database
if {[ord::get_db_block] == "NULL"} {
  fail "$database holds no block"
}

# Read the typical corner
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavor {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set files [glob -nocomplain $library_dir/asap7sc7p5t_${group}_${flavor}_TT_nldm_2*.lib*]
    if {[llength $files] != 1} {
      fail "expected one typical $group $flavor library, found [llength $files]"
    }
    read_liberty [lindex $files 0]
  }
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_128x64} {
  read_liberty $library_dir/$macro.lib
}

# Sort out the physical-only cells
# Taps, fill and decaps have no signal pins and no Liberty view, so they are
# counted apart. Every other standard cell must have a typical view.
set block [ord::get_db_block]
set physical_masters {}
set physical 0
set unlinked 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} {
    continue
  }
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {$signal_pins == 0} {
    incr physical
    if {[lsearch -exact $physical_masters [$master getName]] < 0} {
      lappend physical_masters [$master getName]
    }
  } elseif {[get_lib_cells -quiet */[$master getName]] == ""} {
    incr unlinked
  }
}
if {$unlinked > 0} {
  fail "$unlinked standard cells have no typical Liberty view"
}
puts "idle_power: $label: $physical physical-only cells without power of their own ([lsort $physical_masters])"

# Open the tied-on gates
# OpenSTA passes no rising edge through a clock gate whose enable is a
# constant 1, which would leave the branches below them out of the clock
# network, so the session leaves their enables open, as the flow does.
source [file join $root flow tied_gates.tcl]
set tied [tied_gates open]
puts "idle_power: $label: $tied tied-on clock gates opened"

# Read the functional constraints
set sdc [file join $root constraints tbu.sdc]
if {[catch {read_sdc $sdc} message]} {
  fail "cannot read $sdc: $message"
}

# Propagate the clocks through a built tree
# Before the tree the clocks stay ideal, which leaves its buffers out of both
# figures. A tree is taken as built when buffers or inverters hang below a
# clock port. The count walks through buffers, inverters, delay cells and
# clock gates.
set tree_cells 0
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set nets [list [$block findNet [get_full_name $source]]]
    while {[llength $nets] > 0} {
      set next {}
      foreach net $nets {
        if {$net == "NULL"} {
          continue
        }
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          set output [$inst getFirstOutput]
          if {[$iterm isInputSignal] && $output != "NULL"
              && [regexp {^(BUF|INV|CKINV|HB|ICG)} [[$inst getMaster] getName]]} {
            incr tree_cells
            lappend next [$output getNet]
          }
        }
      }
      set nets $next
    }
  }
}
if {$tree_cells > 0} {
  set_propagated_clock [all_clocks]
  set clocks "propagated through $tree_cells tree cells"
} else {
  set clocks "ideal, no tree"
}
puts "idle_power: $label: clocks $clocks"

# Take the wire loads from the most complete source
# A routed database is extracted with the platform's rules. Before routing
# the loads come from the layer resistance and capacitance over placement
# distances.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] != "NULL"} {
    incr routed
  }
}
if {$routed > 0} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  set wires "extracted from $routed routed nets"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  set wires "estimated from placement"
}
puts "idle_power: $label: wire loads $wires"

# Annotate the activity
# Each net of the window gets its toggles per gclk period and its time high.
# The table comes from SAIF files, whose plain names with slashes the SAIF
# reader cannot take, so the activity is set net by net.
puts "idle_power: $label: activity from $activity"
set handle [open $activity]
if {[gets $handle header] < 0 || ![regexp {^duration_ps (\d+)$} $header -> duration_ps]} {
  fail "$activity does not start with its duration"
}
set period_ps [expr {[get_property [get_clocks gclk] period] * 1.0}]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set listed 0
set missing 0
set annotated_pins 0
while {[gets $handle line] >= 0} {
  if {[llength $line] != 3} {
    fail "cannot read '$line' in $activity"
  }
  lassign $line name toggles high_ps
  incr listed
  set net [get_nets -quiet $name]
  if {$net == ""} {
    incr missing
    continue
  }
  set toggles_per_cycle [expr {$toggles * $period_ps / $duration_ps}]
  set duty [expr {double($high_ps) / $duration_ps}]
  set pins [get_pins -quiet -of_objects $net]
  if {[llength $pins] > 0} {
    set_power_activity -pins $pins -activity $toggles_per_cycle -duty $duty -clock [get_clocks gclk]
    incr annotated_pins [llength $pins]
  }
  set port [get_ports -quiet $name]
  if {$port != "" && [get_property $port direction] == "input" && [lsearch -exact $clock_ports $name] < 0} {
    set_power_activity -input_ports $port -activity $toggles_per_cycle -duty $duty -clock [get_clocks gclk]
  }
}
close $handle

# Hold the annotation to most pins
set all_pins 0
foreach inst [get_cells *] {
  incr all_pins [llength [get_pins -quiet -of_objects $inst]]
}
set coverage [expr {100.0 * $annotated_pins / $all_pins}]
puts [format "idle_power: %s: %d of %d nets found, %d of %d pins annotated (%.1f%%)" \
  $label [expr {$listed - $missing}] $listed $annotated_pins $all_pins $coverage]
if {$coverage < 95.0} {
  fail "only $coverage% of the pins have activity"
}

# Sum the standard cells
# Macros are left out, because the target is standard-cell power.
set scene [sta::cmd_scene]
set totals [dict create internal 0.0 switching 0.0 leakage 0.0 total 0.0]
set macro_total 0.0
set cells 0
foreach inst [get_cells *] {
  set master [[sta::sta_to_db_inst $inst] getMaster]
  lassign [sta::instance_power $inst $scene] internal switching leakage total
  if {[$master isBlock]} {
    set macro_total [expr {$macro_total + $total}]
    continue
  }
  if {[lsearch -exact $physical_masters [$master getName]] < 0} {
    incr cells
  }
  dict set totals internal [expr {[dict get $totals internal] + $internal}]
  dict set totals switching [expr {[dict get $totals switching] + $switching}]
  dict set totals leakage [expr {[dict get $totals leakage] + $leakage}]
  dict set totals total [expr {[dict get $totals total] + $total}]
}
if {$cells == 0} {
  fail "no standard cell found"
}

# Read the clock network group
# The Clock group of the power report holds the cells of the clock network
# (tree buffers, inverters and clock gates). Register clock pins count with
# the Sequential group.
sta::with_output_to_variable power_report {
  report_power -digits 6
}
puts $power_report
set clock_rows [regexp -all -inline -line {^Clock\s.*$} $power_report]
if {[llength $clock_rows] != 1} {
  fail "the power report has no Clock group"
}
set clock_row [lindex $clock_rows 0]
if {[llength $clock_row] < 5 || ![string is double -strict [lindex $clock_row 4]]} {
  fail "cannot read the Clock group '$clock_row'"
}
puts [format "idle_power: %s: Clock group internal %.4f mW, switching %.4f mW, leakage %.4f mW" \
  $label [expr {[lindex $clock_row 1] * 1e3}] [expr {[lindex $clock_row 2] * 1e3}] [expr {[lindex $clock_row 3] * 1e3}]]
puts [format "idle_power: %s: %d standard cells, internal %.4f mW, switching %.4f mW, leakage %.4f mW" \
  $label $cells [expr {[dict get $totals internal] * 1e3}] [expr {[dict get $totals switching] * 1e3}] \
  [expr {[dict get $totals leakage] * 1e3}]]
puts [format "idle_power: %s: macros %.4f mW left out" $label [expr {$macro_total * 1e3}]]
puts [format "POWER %s %.6f" $label [expr {[dict get $totals total] * 1e3}]]
puts [format "CLOCK_POWER %s %.6f" $label [expr {[lindex $clock_row 4] * 1e3}]]
