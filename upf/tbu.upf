# Afton-TBU power intent

upf_version 2.1

# Supply ports
create_supply_port VDD
create_supply_port VDD_MSAA
create_supply_port VSS

# Supply nets
create_supply_net VDD
create_supply_net VDD_MSAA
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VDD_MSAA -ports VDD_MSAA
connect_supply_net VSS -ports VSS

# Power domains
# VDD_MSAA powers u_msaa alone. The power sequencer, the clamps and the domain's root clock gate stay on VDD.
create_power_domain PD_TOP -elements {.}
create_power_domain PD_MSAA -elements {u_msaa}
set_domain_supply_net PD_TOP -primary_power_net VDD -primary_ground_net VSS
set_domain_supply_net PD_MSAA -primary_power_net VDD_MSAA -primary_ground_net VSS

# Power states
add_port_state VDD -state {ON 0.7}
add_port_state VDD_MSAA -state {ON 0.7} -state {OFF off}
add_port_state VSS -state {GND 0.0}
create_pst tbu_pst -supplies {VDD VDD_MSAA VSS}
add_pst_state ON -pst tbu_pst -state {ON ON GND}
add_pst_state MSAA_OFF -pst tbu_pst -state {ON OFF GND}

# Clamps
# The clamps are already in the RTL, as AND2x2 gates of tbu_clamp instances in the top, and this strategy describes them. Every output of u_msaa clamps to 0.
set_isolation iso_msaa_low -domain PD_MSAA -applies_to outputs -clamp_value 0 -isolation_signal u_power_sequencer/clamp_enable -isolation_sense high -location parent
use_interface_cell clamp_low -domain PD_MSAA -strategy iso_msaa_low -lib_cells {AND2x2_ASAP7_75t_R}
