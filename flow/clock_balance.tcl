# Afton-TBU region balance

set balance_block [ord::get_db_block]

# Walk a gate's clock net down to its register clock pins
proc balance_sinks { net } {
  set sinks {}
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if { [regexp {^(DFF|SDF)} $master] } {
          if { [[$iterm getMTerm] getName] == "CLK" } {
            lappend sinks "[$inst getName]/CLK"
          }
          continue
        }
        if { ![regexp {^(BUF|INV|CKINV|HB|ICG)} $master] } {
          continue
        }
        if { [regexp {^ICG} $master] && [[$iterm getMTerm] getName] != "CLK" } {
          continue
        }
        set output [$inst getFirstOutput]
        if { $output != "NULL" && [$output getNet] != "NULL" } {
          lappend next [$output getNet]
        }
      }
    }
    set nets $next
  }
  return $sinks
}

proc balance_mean { pins } {
  set sum 0.0
  foreach name $pins {
    set sum [expr { $sum + [get_property [dict get $::balance_pins $name] arrival_max_rise] }]
  }
  return [expr { $sum / [llength $pins] }]
}

proc balance_measure {} {
  estimate_parasitics -placement
  set means [dict create]
  dict for {gate sinks} $::balance_gates {
    dict set means $gate [balance_mean $sinks]
  }
  return $means
}

# Find the root gates at the taps
set_propagated_clock [all_clocks]
set ::balance_pins [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  dict set ::balance_pins "[[sta::sta_to_db_inst [$pin instance]] getName]/CLK" $pin
}
set ::balance_gates [dict create]
foreach net [$balance_block getNets] {
  if { ![string match clock_trunk_*_net [$net getName]] || [$net getName] in {clock_trunk_root_net clock_trunk_middle_net} } {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [string match ICG* [[$inst getMaster] getName]] } {
      set sinks [balance_sinks [[$inst findITerm GCLK] getNet]]
      if { [llength $sinks] == 0 } {
        error "clock balance: [$inst getName] clocks no register"
      }
      dict set ::balance_gates [$inst getName] $sinks
    }
  }
}
if { [dict size $::balance_gates] < 8 } {
  error "clock balance: found only [dict size $::balance_gates] root gates at the taps"
}

# Report the regions before the balance
set means [balance_measure]
set target [tcl::mathfunc::max {*}[dict values $means]]
dict for {gate mean} $means {
  puts [format "clock balance: %-22s %5d registers, mean %.1f ps, %.1f ps before the latest" $gate \
    [llength [dict get $::balance_gates $gate]] $mean [expr { $target - $mean }]]
}

# Read the delay cells in front of a gate
# These delays were read at the slow corner with a root gate's clock pin as
# the load, in the first tree of release 2.0 (flow run tree1). A trial cell
# put in and taken out again leaves the estimator's parasitics inconsistent
# (EST-0104), so the table stands in for a measurement in this session.
set candidates {BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set delays [dict create BUFx2_ASAP7_75t_L 22.9 HB1xp67_ASAP7_75t_R 52.3 HB2xp67_ASAP7_75t_R 70.0 \
  HB3xp67_ASAP7_75t_R 88.8 HB4xp67_ASAP7_75t_R 108.6]
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]

proc balance_inserted { block gate } {
  return [[[[$block findInst $gate] findITerm CLK] getNet] getFirstOutput]
}

# Pad the early gates
# Each gate that is more than 5 ps early gets the one or two delay cells that
# come nearest its gap, so that every region's registers share the mean of
# the latest region.
set choices [list {}]
foreach first $candidates {
  lappend choices [list $first]
  foreach second $candidates {
    lappend choices [list $first $second]
  }
}
set padded 0
dict for {gate mean} $means {
  set gap [expr { $target - $mean }]
  if { $gap <= 5.0 } {
    continue
  }
  set best {}
  set best_error $gap
  foreach choice $choices {
    set delay 0.0
    foreach cell $choice {
      set delay [expr { $delay + [dict get $delays $cell] }]
    }
    if { abs($gap - $delay) < $best_error } {
      set best $choice
      set best_error [expr { abs($gap - $delay) }]
    }
  }
  set index 0
  foreach cell $best {
    set name "clock_balance_[string map {. _} $gate]_$index"
    insert_buffer -buffer_cell $cell -load_pins [get_pins $gate/CLK] \
      -buffer_name $name -net_name ${name}_net
    [[balance_inserted $balance_block $gate] getNet] setSigType CLOCK
    incr index
    incr padded
  }
  puts [format "clock balance: %s %.1f ps early, padded with %s" $gate $gap [join $best {, }]]
}

# Report the regions after the balance
set means [balance_measure]
set latest [tcl::mathfunc::max {*}[dict values $means]]
set earliest_mean [tcl::mathfunc::min {*}[dict values $means]]
dict for {gate mean} $means {
  puts [format "clock balance: %-22s mean %.1f ps" $gate $mean]
}
puts [format "clock balance: %d delay cells, region means from %.1f to %.1f ps (spread %.1f ps)" \
  $padded $earliest_mean $latest [expr { $latest - $earliest_mean }]]
