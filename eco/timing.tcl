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
# The slack is in the SDC's unit (ps).
set stream [open $::env(ECO1_HOLD_FILE) w]
foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
  set pin [get_property $path endpoint]
  if { [catch { sta::sta_to_db_pin $pin } iterm] || $iterm == "NULL" || [$iterm getIoType] != "INPUT" } {
    close $stream
    error "eco timing: hold miss at [get_full_name $pin], which is no register input"
  }
  puts $stream [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [format %.1f [get_property $path slack]]]
}
close $stream
puts "eco timing: hold misses listed in $::env(ECO1_HOLD_FILE)"
