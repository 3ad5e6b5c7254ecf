# ECO 1 routed timing

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]

# Extract and read the parasitics at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_7_eco1.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_7_eco1.spef
}

# Report setup and hold at both corners
report_worst_slack -max
report_worst_slack -min
report_tns
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -format end -group_path_count 3
  report_checks -path_delay min -corner $corner -format end -group_path_count 3
}

# Report the paths into the new flops
set new_pins {}
foreach name $::env(ECO1_NEW_FLOPS) {
  lappend new_pins [get_pins [get_full_name [get_cells $name]]/D]
}
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -to $new_pins -format end -endpoint_path_count 1 -group_path_count 100
  report_checks -path_delay min -corner $corner -to $new_pins -format end -endpoint_path_count 1 -group_path_count 100
}

# List the register inputs that miss hold
# A path through a new cell or a changed net must keep the flow's hold margin
# (HOLD_SLACK_MARGIN, 15 ps), as the released paths got it from the flow's
# repair; a released path below the margin is left as released, and only a
# miss below zero is mended there. The slack is in the SDC's unit (ps).
set margin $::env(HOLD_SLACK_MARGIN)
set new_cells [dict create]
set new_nets [dict create]
set stream [open $::env(ECO1_NEW_FILE)]
while { [gets $stream line] >= 0 } {
  if { [llength $line] != 2 || [lindex $line 0] ni {cell net} } {
    error "eco timing: unparsed line in $::env(ECO1_NEW_FILE): $line"
  }
  dict set new_[lindex $line 0]s [lindex $line 1] 1
}
close $stream
proc touches_new { path } {
  foreach point [get_property $path points] {
    set iterm [sta::sta_to_db_pin [get_property $point pin]]
    if { $iterm == "NULL" } {
      continue
    }
    if { [dict exists $::new_cells [[$iterm getInst] getName]] } {
      return 1
    }
    set net [$iterm getNet]
    if { $net != "NULL" && [dict exists $::new_nets [$net getName]] } {
      return 1
    }
  }
  return 0
}
set stream [open $::env(ECO1_HOLD_FILE) w]
set released_below 0
foreach path [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max $margin] {
  set pin [get_property $path endpoint]
  set slack [get_property $path slack]
  if { $slack >= 0 && ![touches_new $path] } {
    incr released_below
    continue
  }
  if { ![catch { sta::sta_to_db_pin $pin } iterm] && $iterm == "NULL" && $slack >= 0 } {
    # An output port's hold is the budget of the interface, which the ECO
    # does not change; it is reported, and fails only below zero.
    puts "eco timing: output [get_full_name $pin] through new logic at [format %.1f $slack] ps of hold slack"
    continue
  }
  if { [catch { sta::sta_to_db_pin $pin } iterm] || $iterm == "NULL" || [$iterm getIoType] != "INPUT" } {
    close $stream
    error "eco timing: hold miss at [get_full_name $pin], which is no register input"
  }
  puts $stream [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [format %.1f $slack]]
}
close $stream
puts "eco timing: $released_below released paths between 0 and $margin ps of hold slack left as released"
puts "eco timing: hold misses listed in $::env(ECO1_HOLD_FILE)"
