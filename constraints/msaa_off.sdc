# Afton-TBU constraints with VDD_MSAA off

# Find the clamp enable register
set clamp_registers {}
foreach register [all_registers -cells] {
    if {[string match u_power_sequencer?clamp_enable* [get_full_name $register]]} {
        lappend clamp_registers $register
    }
}
if {[llength $clamp_registers] != 1} {
    error "expected one clamp_enable register in u_power_sequencer, found [llength $clamp_registers]"
}
set clamp_pin [get_pins -of_objects $clamp_registers -filter "direction == output"]

# ASAP7 flops drive QN only, and that pin reads 0 while clamp_enable is 1.
set clamped_value [expr {[get_property $clamp_pin lib_pin_name] eq "QN" ? 0 : 1}]

# Hold the clamps closed, because with VDD_MSAA off no path leaves u_msaa.
set_case_analysis $clamped_value $clamp_pin
