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
# The clamps are already in the RTL, as AND2x2 gates of tbu_clamp instances in the top, and these strategies describe them. Every output of u_msaa clamps to 0. Each clamp group has its own copy of the clamp enable register, so each group is a strategy of its own.
set_isolation iso_msaa_extension -domain PD_MSAA -elements {u_msaa/extension_data} -clamp_value 0 -isolation_signal {u_power_sequencer/clamp_enable_extension} -isolation_sense high -location parent
set_isolation iso_msaa_lane0 -domain PD_MSAA -elements {u_msaa/allocation_grant[0] u_msaa/allocation_pointer[0] u_msaa/allocation_pointer[1] u_msaa/allocation_pointer[2] u_msaa/allocation_pointer[3] u_msaa/allocation_pointer[4] u_msaa/allocation_pointer[5] u_msaa/allocation_pointer[6] u_msaa/allocation_pointer[7]} -clamp_value 0 -isolation_signal {u_power_sequencer/clamp_enable_lane[0]} -isolation_sense high -location parent
set_isolation iso_msaa_lane1 -domain PD_MSAA -elements {u_msaa/allocation_grant[1] u_msaa/allocation_pointer[8] u_msaa/allocation_pointer[9] u_msaa/allocation_pointer[10] u_msaa/allocation_pointer[11] u_msaa/allocation_pointer[12] u_msaa/allocation_pointer[13] u_msaa/allocation_pointer[14] u_msaa/allocation_pointer[15]} -clamp_value 0 -isolation_signal {u_power_sequencer/clamp_enable_lane[1]} -isolation_sense high -location parent
set_isolation iso_msaa_lane2 -domain PD_MSAA -elements {u_msaa/allocation_grant[2] u_msaa/allocation_pointer[16] u_msaa/allocation_pointer[17] u_msaa/allocation_pointer[18] u_msaa/allocation_pointer[19] u_msaa/allocation_pointer[20] u_msaa/allocation_pointer[21] u_msaa/allocation_pointer[22] u_msaa/allocation_pointer[23]} -clamp_value 0 -isolation_signal {u_power_sequencer/clamp_enable_lane[2]} -isolation_sense high -location parent
set_isolation iso_msaa_lane3 -domain PD_MSAA -elements {u_msaa/allocation_grant[3] u_msaa/allocation_pointer[24] u_msaa/allocation_pointer[25] u_msaa/allocation_pointer[26] u_msaa/allocation_pointer[27] u_msaa/allocation_pointer[28] u_msaa/allocation_pointer[29] u_msaa/allocation_pointer[30] u_msaa/allocation_pointer[31]} -clamp_value 0 -isolation_signal {u_power_sequencer/clamp_enable_lane[3]} -isolation_sense high -location parent
set_isolation iso_msaa_control -domain PD_MSAA -elements {u_msaa/lane_write_blocked u_msaa/allocation_hold u_msaa/allocation_pending} -clamp_value 0 -isolation_signal {u_power_sequencer/clamp_enable_control} -isolation_sense high -location parent
set_isolation iso_msaa_stream -domain PD_MSAA -elements {u_msaa/staged_ready u_msaa/busy u_msaa/beat_valid u_msaa/beat_last u_msaa/beat_kind u_msaa/beat_data} -clamp_value 0 -isolation_signal {u_power_sequencer/clamp_enable_stream} -isolation_sense high -location parent
use_interface_cell clamp_low -domain PD_MSAA -strategy {iso_msaa_extension iso_msaa_lane0 iso_msaa_lane1 iso_msaa_lane2 iso_msaa_lane3 iso_msaa_control iso_msaa_stream} -lib_cells {AND2x2_ASAP7_75t_R}
