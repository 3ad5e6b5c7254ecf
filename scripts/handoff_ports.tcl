# Hand-off port timing procedures

# Conditions at the ports
# Each port is timed under every condition of a set: a driving cell at every
# input with the transition at its own input, and a load on every output.
# The views are guarded with the first set and checked with the second. The
# check's first condition is the sign-off's, and its second puts the slews
# and the loads between the views' index points.
set condition_sets {
  guard {
    x16_fast {BUFx16f_ASAP7_75t_R 0 1.5}
    x12_20ps {BUFx12f_ASAP7_75t_R 20 6}
    x8_fast {BUFx8_ASAP7_75t_R 0 20}
    x6_40ps {BUFx6f_ASAP7_75t_R 40 12}
    x4_100ps {BUFx4_ASAP7_75t_R 100 40}
    x3_20ps {BUFx3_ASAP7_75t_R 20 3}
    x2_fast {BUFx2_ASAP7_75t_R 0 8}
    x2_150ps {BUFx2_ASAP7_75t_R 150 60}
  }
  check {
    signoff {BUFx4_ASAP7_75t_R 0 4}
    weak {BUFx2_ASAP7_75t_R 60 30}
  }
}

# Margin on every guard, in ps
# Between the guard's conditions a view was seen to read up to 0.72 ps better
# than the block (the check's weak condition at SS, before this margin).
set guard_margin 1.0

# Read the func constraints without the port budgets, drivers and loads
# write_sdc ends a line with a backslash where a command goes on, so the
# lines are joined first.
proc port_constraints {sdc view} {
  set handle [open $sdc]
  set text [read $handle]
  close $handle
  regsub -all {\\\n\s*} $text " " text
  set kept {}
  set delays {}
  set dropped [list set_input_delay set_output_delay set_driving_cell set_load]
  if {$view} {
    lappend dropped current_design
  }
  foreach line [split $text "\n"] {
    set command [lindex [regexp -inline {^\s*(\w+)} $line] 1]
    if {$command in {set_input_delay set_output_delay}} {
      lappend delays $line
    }
    if {$command ni $dropped} {
      append kept $line "\n"
    }
  }
  return [list $kept $delays]
}

# Parse the port budgets of the constraints
# Every budget gives a clock and a minimum and a maximum delay. The
# reference pin is left out, and the budget counts from the clock's mean
# arrival at its registers instead, which is added by the caller.
proc port_budgets {delays} {
  set budgets [dict create]
  foreach line $delays {
    if {![regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\w+)\}\] -(min|max) -add_delay(?: -reference_pin \[get_pins \{[^\}]*\}\])? \[get_ports \{([^\}]+)\}\]\s*$} \
        $line -> direction value clock side port]} {
      fail "cannot read the port budget: $line"
    }
    if {[dict exists $budgets $port clock] && [dict get $budgets $port clock] != $clock} {
      fail "$port has budgets on two clocks"
    }
    dict set budgets $port direction $direction
    dict set budgets $port clock $clock
    dict set budgets $port $side $value
  }
  dict for {port budget} $budgets {
    if {![dict exists $budget min] || ![dict exists $budget max]} {
      fail "$port has no minimum or no maximum budget"
    }
  }
  return $budgets
}

# Apply the port delays
# Inputs without a budget are asynchronous, and are timed from gclk at 0 ps
# so that their set_max_delay in the constraints bounds them.
proc apply_budgets {budgets unclocked} {
  dict for {port budget} $budgets {
    set clock [get_clocks [dict get $budget clock]]
    set object [get_ports $port]
    if {[dict get $budget direction] == "input"} {
      set_input_delay -clock $clock -max [dict get $budget max] $object
      set_input_delay -clock $clock -min [dict get $budget min] $object
    } else {
      set_output_delay -clock $clock -max [dict get $budget max] $object
      set_output_delay -clock $clock -min [dict get $budget min] $object
    }
  }
  foreach port $unclocked {
    set_input_delay -clock [get_clocks gclk] 0 [get_ports $port]
  }
}

# Set the drivers and the loads of one condition
proc apply_condition {condition} {
  lassign $condition cell transition load
  set cells [get_lib_cells -quiet */$cell]
  if {$cells == ""} {
    fail "no Liberty cell $cell for the driving cells"
  }
  set_driving_cell -lib_cell $cell -pin Y -input_transition_rise $transition -input_transition_fall $transition \
    [all_inputs]
  set_load -pin_load $load [all_outputs]
}

# Find the ports that no path can reach
# A port held constant by case analysis or a tie cell, and a port that
# connects to nothing, is not timed.
proc untimed_ports {} {
  set found [dict create]
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set name [get_full_name $port]
    set pin [sta::get_port_pin $port]
    set connected 0
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} {
      if {[$pins next] != $pin} {
        incr connected
      }
    }
    $pins finish
    set value [sta::pin_sim_logic_value $pin]
    if {$value in {0 1}} {
      dict set found $name "constant $value"
    } elseif {$connected == 0} {
      dict set found $name "connected to nothing"
    }
  }
  return $found
}

# Find the worst slack of the paths from a port that end at a clocked check
# A set_max_delay without an end point also bounds paths that stop at a pin
# held by case analysis, which no view can hold, so those are left out.
proc clocked_slack {port side rise_fall} {
  set worst ""
  foreach end [find_timing_paths -${rise_fall}_from $port -path_delay $side -group_path_count 1000 \
      -endpoint_path_count 1] {
    if {[$end target_clk] == "NULL"} {
      continue
    }
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst == "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Read the slack of every port
# Each port gives its setup and hold slack for a rise and a fall at the port,
# or an empty value where no constrained path reaches it. The inputs without
# a budget are read path by path.
proc port_slacks {untimed unclocked} {
  set found [dict create]
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set name [get_full_name $port]
    if {[dict exists $untimed $name]} {
      continue
    }
    set values {}
    foreach side {max min} {
      foreach rise_fall {rise fall} {
        if {$name in $unclocked} {
          lappend values [clocked_slack $port $side $rise_fall]
          continue
        }
        set slack [get_property $port slack_${side}_$rise_fall]
        if {![string is double -strict $slack]} {
          fail "slack of $name reads '$slack'"
        }
        lappend values [expr {abs($slack) > 1e29 ? "" : $slack}]
      }
    }
    dict set found $name [list [get_property $port direction] {*}$values]
  }
  return $found
}
