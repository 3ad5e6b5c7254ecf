# Hand-off port timing of the flat block

set session handoff_flat
set started [clock seconds]
source [file join [file dirname [info script]] handoff_session.tcl]
source [file join [file dirname [info script]] handoff_ports.tcl]

set out [setting HANDOFF_OUT]
set work [file join $out work]
set corner [setting HANDOFF_CORNER]
set purpose [setting HANDOFF_CONDITIONS]
set session "handoff_flat: $corner"
set conditions [dict get $condition_sets $purpose]
set sdc [file join $out tbu_func.sdc]
if {![file exists $sdc]} {
  fail "no file $sdc"
}

# Read the netlist of this corner alone
# A block before routing is read from its database, with parasitics
# estimated from the placement.
if {[info exists ::env(HANDOFF_DB)]} {
  set_thread_count [setting HANDOFF_THREADS]
  read_block [setting HANDOFF_LIBS] [setting HANDOFF_DB]
  set spef estimate
  progress "read [setting HANDOFF_DB]"
} else {
  set spef [file join $out tbu_$corner.spef]
  foreach file [list $spef [file join $out tbu.v]] {
    if {![file exists $file]} {
      fail "no file $file"
    }
  }
  foreach library [setting HANDOFF_LIBS] {
    read_liberty $library
  }
  read_verilog [file join $out tbu.v]
  link_design tbu
  progress "linked tbu.v"
}

# Annotate the parasitics
proc annotate {spef} {
  if {$spef == "estimate"} {
    load_parasitics estimate
  } else {
    read_spef $spef
  }
}

# Read the clocks, exceptions and derates of the func constraints
lassign [port_constraints $sdc 0] kept delays
set block_sdc [file join $work flat_${purpose}_$corner.sdc]
set handle [open $block_sdc w]
puts -nonewline $handle $kept
close $handle
read_sdc $block_sdc
set budgets [port_budgets $delays]
progress "read $block_sdc, [dict size $budgets] ports with budgets"

# Count the budgets from the mean clock arrival
# The signed-off budgets count from the register nearest that mean, and a
# view has no registers, so both the block and the views are timed from the
# clock port. The mean is added to an input delay and taken from an output
# delay, which keeps the signed-off arrival and required times.
source /opt/signoff/sdc.tcl
set loaded [lindex $conditions 0]
apply_condition [lindex $conditions 1]
annotate $spef
set means [dict create]
foreach clock [all_clocks] {
  dict set means [get_name $clock] [mean_clock_arrival [get_name $clock]]
}
dict for {port budget} $budgets {
  set mean [dict get $means [dict get $budget clock]]
  if {[dict get $budget direction] == "output"} {
    set mean [expr {-$mean}]
  }
  dict set budgets $port max [expr {[dict get $budget max] + $mean}]
  dict set budgets $port min [expr {[dict get $budget min] + $mean}]
}
set unclocked {}
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  if {![dict exists $budgets $name]} {
    lappend unclocked $name
  }
}
apply_budgets $budgets $unclocked
set untimed [untimed_ports]
progress [format "mean clock arrival %s, inputs without a budget from gclk: %s" \
  [join [lmap {clock mean} $means {format "%s %.1f ps" $clock $mean}] {, }] $unclocked]
progress "[dict size $untimed] ports not timed: [join [lmap {name reason} $untimed {format "%s %s" $name $reason}] {, }]"

# Time every port under each condition
# The loads are set before the parasitics are read, because OpenSTA keeps
# the reduced parasitics of a net with the load that they were reduced with.
set slacks [dict create]
set latencies [dict create]
foreach {name condition} $conditions {
  if {$name != $loaded} {
    apply_condition $condition
    annotate $spef
    set loaded $name
  }
  dict set slacks $name [port_slacks $untimed $unclocked]
  set found {}
  foreach clock [all_clocks] {
    set early {}
    set late {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      lappend early [get_property $pin arrival_min_rise]
      lappend late [get_property $pin arrival_max_rise]
    }
    if {[llength $early] == 0} {
      fail "clock [get_name $clock] reaches no register"
    }
    lappend found [get_name $clock] [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
  }
  dict set latencies $name $found
  progress [format "%s: %s, worst setup slack %.1f ps, worst hold slack %.1f ps" $name $condition \
    [worst_slack -max] [worst_slack -min]]
}

# Write the block's slacks for the comparison with the views
set record [file join $work flat_${purpose}_$corner.tcl]
set handle [open $record w]
puts $handle [list set flat(corner) $corner]
puts $handle [list set flat(conditions) $conditions]
puts $handle [list set flat(budgets) $budgets]
puts $handle [list set flat(unclocked) $unclocked]
puts $handle [list set flat(untimed) $untimed]
puts $handle [list set flat(slacks) $slacks]
puts $handle [list set flat(latencies) $latencies]
close $handle
progress "wrote $record"
