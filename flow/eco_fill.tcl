# Afton-TBU fill after the routed repair

# The routed repair takes the fill out to place its buffers, and the flow's
# own fill step comes before the ECO, so this stage fills the rows again. On
# a block that kept its fill the placer finds no gap and changes nothing.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_6_eco_repaired.odb 5_6_eco_repaired.sdc

# Fill the gaps
set block [ord::get_db_block]
set before [llength [$block getInsts]]
filler_placement $::env(FILL_CELLS)
check_placement
puts "eco fill: [expr { [llength [$block getInsts]] - $before }] fill cells placed"

# Connect the new cells to their domain's supply
source $::env(TBU_HOME)/flow/supply_connect.tcl

# Write the block
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/5_6_eco_repaired.sdc $::env(RESULTS_DIR)/5_route.sdc
