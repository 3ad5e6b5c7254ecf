# Afton-TBU choice of the ECO swaps

# The repair chooses the cells to swap, and flow/eco.tcl applies them to a
# fresh copy of the routed block. The repair drops the detailed wires of
# every net that it touches, so its own database is not kept.

source $::env(SCRIPTS_DIR)/load.tcl
set base_results [file normalize $::env(RESULTS_DIR)/../base]
load_design ../base/6_1_fill.odb ../base/6_1_fill.sdc

# Open the tied-on gates for timing
source $::env(TBU_HOME)/flow/tied_gates.tcl
tied_gates open
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Read the extracted parasitics at both corners
foreach corner {slow fast} {
  read_spef -corner $corner $base_results/6_final.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns

# Record the masters before the swap
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [$inst getMaster]
}

# Keep the delay cells out of the repair's swaps
# Its threshold-voltage move takes an HB delay cell to a BUF of another
# outline, which flow/eco.tcl refuses (seen on hold8880 of the third pass:
# HB4xp67_R to BUFx4_SL). The slew step below swaps them within their family.
set delay_cells [get_cells -quiet -filter "ref_name =~ HB*"]
set_dont_touch $delay_cells

# Swap threshold voltages on the failing setup paths
# The global router must be in its incremental mode, or its database callback
# crashes on the first swap.
global_route -start_incremental
repair_timing -setup -sequence vt_swap -setup_margin 10 -repair_tns 100 \
  -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal \
  -skip_size_down -skip_last_gasp -verbose
if { [llength [$block getInsts]] != [dict size $masters_before] } {
  error "eco: the repair added or removed cells"
}
unset_dont_touch $delay_cells
report_worst_slack -max
report_worst_slack -min
report_tns

# Find a cell's twin at another threshold voltage
proc vt_twin { inst step } {
  set order {SL L R}
  if { ![regexp {^(.+_ASAP7_75t_)(R|L|SL)$} [get_property $inst ref_name] -> stem vt] } {
    return ""
  }
  set index [expr { [lsearch $order $vt] + $step }]
  if { $index < 0 || $index >= [llength $order] } {
    return ""
  }
  return [lindex [get_lib_cells -quiet */$stem[lindex $order $index]] 0]
}

# List the pins that miss their slew limit
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if { [regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name] } {
      # Instance pins come with their escapes, bus ports without
      set pin {}
      foreach pattern [list $name [string map {[ \\[ ] \\]} $name]] {
        if { [llength $pin] == 0 } {
          set pin [get_pins -quiet $pattern]
        }
        if { [llength $pin] == 0 } {
          set pin [get_ports -quiet $pattern]
        }
      }
      if { [llength $pin] != 1 } {
        error "eco: slew violator '$name' is not a pin or a port"
      }
      lappend pins $pin
    }
  }
  if { [llength $pins] != [sta::max_slew_violation_count] } {
    error "eco: [llength $pins] slew violators read, [sta::max_slew_violation_count] counted"
  }
  return $pins
}

# Swap a cell, keeping the swap only while the check accepts it
proc try_swap { inst twin check } {
  set before [lindex [get_lib_cells */[get_property $inst ref_name]] 0]
  replace_cell $inst $twin
  if { ![uplevel 1 $check] } {
    replace_cell $inst $before
    return 0
  }
  return 1
}

# Speed up the drivers of slew misses
# A faster threshold voltage gives the same outline more drive, where a buffer
# would need the changed nets routed again.
set slew_swaps 0
foreach pin [slew_violators] {
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if { [llength $driver] != 1 } {
    continue
  }
  set inst [get_cells -of_objects $driver]
  set hold_floor [expr { min([sta::worst_slack_cmd min], 0.0) }]
  set count [sta::max_slew_violation_count]
  set twin [vt_twin $inst -1]
  if { $twin != "" && [try_swap $inst $twin {
      expr { [sta::max_slew_violation_count] < $count && [sta::worst_slack_cmd min] >= $hold_floor } }] } {
    incr slew_swaps
  }
}
puts "eco: $slew_swaps slew drivers swapped to a faster threshold voltage, [sta::max_slew_violation_count] slew misses left"

# Slow the data paths of hold misses
# Each endpoint below the margin gets slower flavors of its path's cells, the
# one nearest the endpoint first, while setup keeps the repair's margin. The
# swaps keep a margin of their own, since sign-off's extraction reads these
# paths a few picoseconds apart from the flow's.
set swap_hold_margin 5.0
set swap_setup_margin 10.0
set hold_swaps 0
set hold_pins {}
foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $swap_hold_margin] {
  lappend hold_pins [get_property $path endpoint]
}
foreach pin $hold_pins {
  set tried {}
  while { 1 } {
    set path [lindex [find_timing_paths -path_delay min -to $pin] 0]
    set slack [get_property $path slack]
    if { $slack >= $swap_hold_margin } {
      break
    }
    set chosen ""
    foreach point [lreverse [get_property $path points]] {
      set point_pin [get_property $point pin]
      if { [llength [get_pins -quiet [get_full_name $point_pin]]] == 0
        || [get_property $point_pin direction] != "output" } {
        continue
      }
      set inst [get_cells -of_objects $point_pin]
      if { [get_full_name $inst] ni $tried && [vt_twin $inst 1] != "" } {
        set chosen $inst
        break
      }
    }
    if { $chosen == "" } {
      break
    }
    lappend tried [get_full_name $chosen]
    set setup_floor [expr { min([sta::worst_slack_cmd max], $swap_setup_margin * 1e-12) }]
    set count [sta::max_slew_violation_count]
    if { [try_swap $chosen [vt_twin $chosen 1] {
        expr { [get_property [lindex [find_timing_paths -path_delay min -to $pin] 0] slack] > $slack
          && [sta::worst_slack_cmd max] >= $setup_floor && [sta::max_slew_violation_count] <= $count } }] } {
      incr hold_swaps
    }
  }
}
puts "eco: $hold_swaps cells swapped to a slower threshold voltage for hold"
report_worst_slack -max
report_worst_slack -min
report_tns
puts "eco: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses after the swaps"

# Write the swaps
set swaps [open $::env(RESULTS_DIR)/eco_swaps.txt w]
set count 0
foreach inst [$block getInsts] {
  if { [$inst getMaster] != [dict get $masters_before [$inst getName]] } {
    puts $swaps [list [$inst getName] [[dict get $masters_before [$inst getName]] getName] [[$inst getMaster] getName]]
    incr count
  }
}
close $swaps
puts "eco: $count swaps written to $::env(RESULTS_DIR)/eco_swaps.txt"
