# Afton-TBU scan shift constraints

set_units -time ps -capacitance fF

# Clocks
# The tester shifts every chain at 100 MHz.
create_clock -name gclk -period 10000 [get_ports gclk]
set_clock_uncertainty -setup 75 [get_clocks gclk]
set_clock_uncertainty -hold 8 [get_clocks gclk]

create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls
# Hold the chains in shift, which also opens the root clock gates.
set_case_analysis 1 [get_ports scan_en]
# Hold test mode on, which opens the clamps, holds the power request high and bypasses the reset synchronizer.
set_case_analysis 1 [get_ports scan_mode]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so they get twice the derate.
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_128x64} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets
# Delays count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set gclk_outside [at_mean_arrival gclk]
set hclk_outside [at_mean_arrival hclk]
set shift_budget 3000

# Core clock ports
# In test mode grst_n bypasses the synchronizer and is driven by the tester like any other input.
set core_inputs [get_ports {grst_n frag_valid frag_quad[*] frag_color[*] frag_coverage[*] frag_tile_end out_ready}]
set core_outputs [get_ports {frag_ready out_valid out_data[*] out_address[*] out_kind[*] out_last}]
set_input_delay {*}$gclk_outside -max $shift_budget $core_inputs
set_input_delay {*}$gclk_outside -min 0 $core_inputs
set_output_delay {*}$gclk_outside -max $shift_budget $core_outputs
set_output_delay {*}$gclk_outside -min 0 $core_outputs

# Fabric clock ports
set fabric_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready}]
set fabric_outputs [get_ports {hreadyout hresp hrdata[*] msaa_power_request}]
set_input_delay {*}$hclk_outside -max $shift_budget $fabric_inputs
set_input_delay {*}$hclk_outside -min 0 $fabric_inputs
set_output_delay {*}$hclk_outside -max $shift_budget $fabric_outputs
set_output_delay {*}$hclk_outside -min 0 $fabric_outputs

# Scan ports
# Find the chain on hclk by the registers its ports reach. Every other chain runs on gclk.
set fabric_pins {}
foreach pin [concat \
    [get_fanin -to [all_registers -clock hclk -data_pins] -startpoints_only -flat] \
    [get_fanout -from [all_registers -clock hclk -output_pins] -endpoints_only -flat]] {
    lappend fabric_pins [get_full_name $pin]
}

# Time each scan port against its chain's clock.
foreach port [get_ports {scan_in[*] scan_out[*]}] {
    set outside [expr {[get_full_name $port] in $fabric_pins ? $hclk_outside : $gclk_outside}]
    if {[get_property $port direction] eq "input"} {
        set_input_delay {*}$outside -max $shift_budget $port
        set_input_delay {*}$outside -min 0 $port
    } else {
        set_output_delay {*}$outside -max $shift_budget $port
        set_output_delay {*}$outside -min 0 $port
    }
}

# Crossings between gclk and hclk
# The functional gclk period stays the bound, as in the other modes.
set crossing_bound 909

# In shift too, the clocks are not timed together. Each crossing ends in a synchronizer or in data held by the apply handshake, so it keeps its functional bound.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks gclk] -to [get_clocks hclk]
# The same bound applies from hclk to gclk.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks gclk]
# An asynchronous crossing has no hold relation, so hold is not checked from gclk to hclk.
set_false_path -hold -from [get_clocks gclk] -to [get_clocks hclk]
# Hold is not checked from hclk to gclk either.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks gclk]

# Asynchronous inputs
# msaa_power_good comes from the PMIC without a clock and is synchronized in both domains, so it is bounded like a crossing.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports msaa_power_good]
# It has no clock to hold against.
set_false_path -hold -from [get_ports msaa_power_good]
