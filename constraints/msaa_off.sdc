# Afton-TBU constraints with VDD_MSAA off

# Find the clamp enable registers
# Each clamp group has its own copy: four lanes, the merge control, the extension data and the stream.
set clamp_registers {}
foreach register [all_registers -cells] {
    if {[string match u_power_sequencer?clamp_register_* [get_full_name $register]]} {
        lappend clamp_registers $register
    }
}
if {[llength $clamp_registers] != 7} {
    error "expected seven clamp enable registers in u_power_sequencer, found [llength $clamp_registers]"
}

# Hold the clamps closed, because with VDD_MSAA off no path leaves u_msaa.
# ASAP7 flops drive QN only, and that pin reads 0 while the clamps are closed.
foreach register $clamp_registers {
    set clamp_pin [get_pins -of_objects $register -filter "direction == output"]
    set clamped_value [expr {[get_property $clamp_pin lib_pin_name] eq "QN" ? 0 : 1}]
    set_case_analysis $clamped_value $clamp_pin
}
