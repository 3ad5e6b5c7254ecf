# Timing views against the block

set session handoff_model
set started [clock seconds]
source [file join [file dirname [info script]] handoff_session.tcl]
source [file join [file dirname [info script]] handoff_ports.tcl]

set out [setting HANDOFF_OUT]
set work [file join $out work]
set corner [setting HANDOFF_CORNER]
set purpose [setting HANDOFF_CONDITIONS]
set session "handoff_model: $corner"
if {$purpose == "check"} {
  set tolerance [setting HANDOFF_TOLERANCE_PS]
} else {
  set tolerance 0.0
}
set measurements [file join $work flat_${purpose}_$corner.tcl]
if {![file exists $measurements]} {
  fail "no timing of the flat block in $measurements"
}
source $measurements
set conditions $flat(conditions)

# Read the kit's cells for the drivers and the views as the top reads them
foreach library [setting HANDOFF_LIBS] {
  read_liberty $library
}
set late [file join $out tbu_${corner}_late.lib]
set early [file join $out tbu_${corner}_early.lib]
foreach liberty [list $late $early] {
  if {![file exists $liberty]} {
    fail "no view $liberty"
  }
}
read_liberty -max $late
read_liberty -min $early
set cell [get_lib_cells -quiet tbu_${corner}_late/tbu]
if {$cell == "" || [get_lib_cells -quiet tbu_${corner}_early/tbu] == ""} {
  fail "the views of $corner hold no cell tbu in libraries tbu_${corner}_late and tbu_${corner}_early"
}
progress "read $late with -max and $early with -min"

# Wrap the views in a top of their own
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

# Apply the block's clocks, exceptions, derates and port delays
# The clocks are propagated as at the top. The derates apply to the drivers
# as they would to the top's own cells, and not to the views, which carry
# the block's derates already.
lassign [port_constraints [file join $out tbu_func.sdc] 1] kept delays
set view_sdc [file join $work view_$corner.sdc]
set handle [open $view_sdc w]
puts -nonewline $handle $kept
close $handle
read_sdc $view_sdc
set_timing_derate -cell_delay -early 1.0 $cell
set_timing_derate -cell_delay -late 1.0 $cell
apply_budgets $flat(budgets) $flat(unclocked)

# Read the clock latency that the views report
proc view_latency {clock} {
  sta::redirect_string_begin
  report_clock_latency -clocks [get_clocks $clock] -include_internal_latency -digits 3
  set report [sta::redirect_string_end]
  if {![regexp {rise -> rise\n.*?\n\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency\n} $report -> early late]} {
    fail "cannot read the latency of $clock from report_clock_latency: $report"
  }
  return [list $early $late]
}

# Time every port under each condition
set slacks [dict create]
set latencies [dict create]
foreach {name condition} $conditions {
  apply_condition $condition
  dict set slacks $name [port_slacks $flat(untimed) $flat(unclocked)]
  set found {}
  foreach {clock range} [dict get $flat(latencies) $name] {
    lappend found $clock [view_latency $clock]
  }
  dict set latencies $name $found
}

# Compare each port with the block
# A view reads better than the block where its slack is higher, which fails.
# Each check is compared for a rise and a fall at the port, and the row
# gives the worse of the two.
set rows {}
set failed 0
set missing {}
set unchecked 0
proc row {condition port direction check block view pessimism verdict} {
  lappend ::rows [list $::corner $condition $port $direction $check $block $view $pessimism $verdict]
  if {$verdict == "FAIL"} {
    incr ::failed
  }
}
proc ps {value} {
  return [expr {$value == "" ? "none" : [format %.2f $value]}]
}
foreach {condition condition_setting} $conditions {
  set block_slacks [dict get $flat(slacks) $condition]
  set view_slacks [dict get $slacks $condition]
  dict for {port values} $block_slacks {
    set direction [lindex $values 0]
    if {![dict exists $view_slacks $port]} {
      row $condition $port $direction all "" "" "" FAIL
      lappend missing "$condition $port"
      continue
    }
    set view_values [dict get $view_slacks $port]
    foreach check {setup hold} first {1 3} {
      set block_worst ""
      set view_worst ""
      set pessimism ""
      set verdict PASS
      foreach position [list $first [expr {$first + 1}]] {
        set block [lindex $values $position]
        set view [lindex $view_values $position]
        if {$view != "" && ($view_worst == "" || $view < $view_worst)} {
          set view_worst $view
        }
        if {$block == ""} {
          continue
        }
        if {$block_worst == "" || $block < $block_worst} {
          set block_worst $block
        }
        if {$view == ""} {
          set verdict FAIL
          lappend missing "$condition $port $check"
          continue
        }
        set difference [expr {$block - $view}]
        if {$pessimism == "" || $difference < $pessimism} {
          set pessimism $difference
        }
      }
      if {$block_worst == "" && $view_worst == ""} {
        incr unchecked
        continue
      }
      if {$pessimism != "" && $pessimism < -$tolerance} {
        set verdict FAIL
      }
      row $condition $port $direction $check [ps $block_worst] [ps $view_worst] [ps $pessimism] $verdict
    }
  }

  # Compare the clock latency
  # The views must report an earliest arrival no later and a latest no
  # earlier than the block's at the clock pins of its registers.
  foreach {clock range} [dict get $flat(latencies) $condition] {
    lassign [dict get $latencies $condition $clock] view_early view_late
    foreach kind {earliest latest} block $range view [list $view_early $view_late] {
      set pessimism [expr {$kind == "earliest" ? $block - $view : $view - $block}]
      row $condition $clock clock "$kind latency" [ps $block] [ps $view] [ps $pessimism] \
        [expr {$pessimism < -$tolerance ? "FAIL" : "PASS"}]
    }
  }
}

# Guard the views
# Every view check moves toward the safe side, at every index point, by the
# most that it reads better than the block under the conditions of the set,
# rounded up to 0.1 ps, and by the margin. An input's setup or hold
# constraint rises, an output's latest delay rises and its earliest falls,
# and the clock tree arcs widen.
if {$purpose == "guard"} {
  if {[llength $missing] > 0} {
    fail "[llength $missing] view checks are missing where the block has a path: [join [lrange $missing 0 9] {, }]"
  }
  set guards [dict create]
  foreach found $rows {
    lassign $found row_corner condition port direction check block view pessimism verdict
    if {$pessimism == "none"} {
      continue
    }
    set amount [expr {ceil(max(0.0, -$pessimism) * 10.0 - 1e-6) / 10.0 + $guard_margin}]
    if {![dict exists $guards "$port $check"] || $amount > [dict get $guards "$port $check"]} {
      dict set guards "$port $check" $amount
    }
  }

  # Find the guard of one table
  proc amount_for {side pin type group} {
    set key ""
    set sign 1
    switch -glob -- "$type $group" {
      "setup_rising *" {set key "$pin setup"}
      "hold_rising *" {set key "$pin hold"}
      "rising_edge cell_*" {
        if {$side == "late"} {
          set key "$pin setup"
        } else {
          set key "$pin hold"
          set sign -1
        }
      }
      "min_clock_tree_path *" {
        set key "$pin earliest latency"
        set sign -1
      }
      "max_clock_tree_path *" {set key "$pin latest latency"}
    }
    if {$key == "" || ![dict exists $::guards $key]} {
      return 0.0
    }
    return [expr {$sign * [dict get $::guards $key]}]
  }

  # Move the values of every table of a view by its guard
  proc guard_view {path side} {
    set handle [open $path]
    set lines [split [read $handle] "\n"]
    close $handle
    set written {}
    set pin ""
    set type ""
    set group ""
    set statement ""
    set moved 0
    foreach line $lines {
      if {$statement == ""} {
        regexp {^    pin\("([^"]+)"\) \{} $line -> pin
        regexp {timing_type : (\w+);} $line -> type
        regexp {^\s+(\w+)\(\w+\) \{\s*$} $line -> group
        if {![regexp {^\s+values\(} $line]} {
          lappend written $line
          continue
        }
      }
      append statement $line "\n"
      if {![regexp {\);\s*$} $line]} {
        continue
      }
      set amount [amount_for $side $pin $type $group]
      if {$amount == 0.0} {
        lappend written {*}[split [string trimright $statement "\n"] "\n"]
      } else {
        regexp {^(\s*)values\(} $statement -> indent
        set rows {}
        foreach {match row} [regexp -all -inline {"([^"]*)"} $statement] {
          lappend rows [join [lmap value [split $row ,] {format %.5f [expr {$value + $amount}]}] ,]
        }
        set quoted [lmap row $rows {format {"%s"} $row}]
        lappend written "${indent}values([join $quoted ", \\\n$indent       "]);"
        incr moved
      }
      set statement ""
    }
    if {$statement != ""} {
      fail "$path ends inside a values statement"
    }
    set handle [open $path w]
    puts $handle [join $written "\n"]
    close $handle
    return $moved
  }
  foreach side {early late} path [list $early $late] {
    progress "moved [guard_view $path $side] tables of $path"
  }

  # Report the guards
  set handle [open [file join $work guard_$corner.tcl] w]
  puts $handle [list set guard(corner) $corner]
  puts $handle [list set guard(guards) $guards]
  close $handle
  set direction_of [dict create]
  foreach found $rows {
    dict set direction_of [lindex $found 2] [lindex $found 3]
  }
  set largest [dict create]
  dict for {key amount} $guards {
    set kind "[dict get $direction_of [lindex $key 0]] [lrange $key 1 end]"
    dict incr count $kind
    if {![dict exists $largest $kind] || $amount > [lindex [dict get $largest $kind] 0]} {
      dict set largest $kind [list $amount [lindex $key 0]]
    }
  }
  dict for {kind found} $largest {
    progress [format "%s guard up to %.1f ps (%s), on %d ports" $kind {*}$found [dict get $count $kind]]
  }
  exit 0
}

# Summarize the pessimism of each kind of port and check
set summary {}
foreach {condition condition_setting} $conditions {
  foreach direction {input output clock} {
    foreach check {setup hold "earliest latency" "latest latency"} {
      set values {}
      set worst ""
      set most ""
      foreach found $rows {
        lassign $found row_corner row_condition port row_direction row_check block view pessimism verdict
        if {$row_condition != $condition || $row_direction != $direction || $row_check != $check || $pessimism == "none"} {
          continue
        }
        lappend values $pessimism
        if {$worst == "" || $pessimism < [lindex $worst 0]} {
          set worst [list $pessimism $port]
        }
        if {$most == "" || $pessimism > [lindex $most 0]} {
          set most [list $pessimism $port]
        }
      }
      if {[llength $values] == 0} {
        continue
      }
      lappend summary [list $corner $condition $condition_setting $direction $check [llength $values] {*}$worst {*}$most]
      progress [format "%s %s %s: %d ports, pessimism %.2f ps (%s) to %.2f ps (%s)" $condition $direction $check \
        [llength $values] {*}$worst {*}$most]
    }
  }
}

# Write this corner's rows
set handle [open [file join $work model_check_$corner.tsv] w]
foreach found $rows {
  puts $handle [join $found "\t"]
}
close $handle
set handle [open [file join $work model_summary_$corner.tsv] w]
foreach found $summary {
  puts $handle [join $found "\t"]
}
close $handle
set listed 0
foreach found $rows {
  if {[lindex $found end] == "FAIL" && [incr listed] <= 20} {
    puts "$session: FAIL [lindex $found 1] [lindex $found 2] [lindex $found 4]: block [lindex $found 5] ps, view [lindex $found 6] ps"
  }
}
puts "$session: $failed of [llength $rows] rows fail, [dict size $flat(untimed)] ports not timed, $unchecked port checks without a path in the block or the views"
exit [expr {$failed > 0}]
