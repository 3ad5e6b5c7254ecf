# Afton-TBU repair after global routing

# Read the routed estimate
estimate_parasitics -global_routing
puts "post grt: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Repair slew, capacitance and fanout
# The slew margin keeps extracted slews below the limit, since the global
# route estimate reads a little below extraction on long nets.
repair_design_helper
global_route -start_incremental
source $::env(TBU_HOME)/flow/region_cells.tcl
source $::env(TBU_HOME)/flow/region_chains.tcl
source $::env(TBU_HOME)/flow/legalize.tcl
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# Repair setup and hold on the routed estimate
# The HB delay cells serve hold repair here too.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
source $::env(TBU_HOME)/flow/hold_mend.tcl
source $::env(TBU_HOME)/flow/region_cells.tcl
source $::env(TBU_HOME)/flow/region_chains.tcl
source $::env(TBU_HOME)/flow/legalize.tcl
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
check_placement -verbose

# Report the repaired block
estimate_parasitics -global_routing
puts "post grt: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

# Tie the enables of the tied-on gates for routing
source $::env(TBU_HOME)/flow/tied_gates.tcl
global_route -start_incremental
if { [tied_gates tie] < 1 } {
  error "post grt: no tied-on clock gate found"
}
global_route -end_incremental

# Connect the supplies of the new cells
source $::env(TBU_HOME)/flow/supply_connect.tcl
