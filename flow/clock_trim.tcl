# Afton-TBU clock tree trim

set trim_block [ord::get_db_block]

# Walk a clock net down to its register clock pins
# Buffers, inverters and clock gates are passed through, so that a chain's
# registers include those behind the gates that it feeds.
proc trim_sinks { net } {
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

# Find the delay buffers on a clock net's tree
proc trim_delay_buffers { net } {
  set found {}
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
        if { ![regexp {^(BUF|INV|CKINV|HB|ICG)} $master] } {
          continue
        }
        if { [regexp {^ICG} $master] && [[$iterm getMTerm] getName] != "CLK" } {
          continue
        }
        if { [string match *delaybuf_* [$inst getName]] } {
          lappend found $inst
        }
        set output [$inst getFirstOutput]
        if { $output != "NULL" && [$output getNet] != "NULL" } {
          lappend next [$output getNet]
        }
      }
    }
    set nets $next
  }
  return $found
}

# Mean of the latest arrivals at a list of pins
# The timing pins are looked up by name in a table made once, since register
# names hold brackets that get_pins would read as a pattern.
proc trim_mean { pins } {
  set sum 0.0
  foreach name $pins {
    set sum [expr { $sum + [get_property [dict get $::trim_pins $name] arrival_max_rise] }]
  }
  return [expr { $sum / [llength $pins] }]
}

# The buffer's input pin and net
proc trim_input { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      return $iterm
    }
  }
  return NULL
}

# Take the late branches of gclk back to the mean
# The tree builder pads each branch with a chain of delay buffers, and on the
# frozen outline it put 13 ahead of u_input's clock gates, which clocked the
# fragment port registers about 45 ps after the mean register arrival that
# the port budgets count from. The last buffer of a chain is taken out while
# its registers' mean arrival stays later than the mean of every gclk
# register by more than half that buffer's delay. Early branches and hclk
# are left as they are.
set trim_root [$trim_block findNet gclk]
if { $trim_root == "NULL" } {
  error "clock trim: no net gclk"
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::trim_pins [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  dict set ::trim_pins "[[sta::sta_to_db_inst [$pin instance]] getName]/CLK" $pin
}
set trim_registers [trim_sinks $trim_root]
if { [llength $trim_registers] < 1000 } {
  error "clock trim: found only [llength $trim_registers] gclk registers"
}
set trim_removed 0
for { set step 0 } { $step < 40 } { incr step } {
  set mean [trim_mean $trim_registers]

  # Take each chain's last buffer: one whose output feeds anything but a
  # single delay buffer
  set best ""
  set best_excess 0
  foreach inst [trim_delay_buffers $trim_root] {
    set out_net [[$inst getFirstOutput] getNet]
    set loads {}
    foreach iterm [$out_net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads [$iterm getInst]
      }
    }
    if { [llength $loads] == 1 && [string match *delaybuf_* [[lindex $loads 0] getName]] } {
      continue
    }
    set sinks [trim_sinks $out_net]
    if { [llength $sinks] == 0 } {
      continue
    }
    set input [trim_input $inst]
    set out_pin [sta::find_pin "[$inst getName]/[[[$inst getFirstOutput] getMTerm] getName]"]
    set in_pin [sta::find_pin "[$inst getName]/[[$input getMTerm] getName]"]
    set delay [expr { [get_property $out_pin arrival_max_rise] - [get_property $in_pin arrival_max_rise] }]
    set excess [expr { [trim_mean $sinks] - $mean }]
    if { $excess > $delay / 2.0 && $excess > $best_excess } {
      set best $inst
      set best_excess $excess
      set best_delay $delay
      set best_count [llength $sinks]
    }
  }
  if { $best == "" } {
    break
  }

  # Join the buffer's loads to its input net and take it out
  set name [$best getName]
  set in_net [[trim_input $best] getNet]
  set out_net [[$best getFirstOutput] getNet]
  foreach iterm [$out_net getITerms] {
    if { [$iterm getInst] != $best } {
      $iterm disconnect
      $iterm connect $in_net
    }
  }
  odb::dbInst_destroy $best
  odb::dbNet_destroy $out_net
  incr trim_removed
  puts [format "clock trim: removed %s (%.1f ps), whose %d registers were %.1f ps after the mean of %.1f ps" \
    $name $best_delay $best_count $best_excess $mean]
  estimate_parasitics -placement
}
puts [format "clock trim: %d delay buffers removed, gclk register mean now %.1f ps" \
  $trim_removed [trim_mean $trim_registers]]
