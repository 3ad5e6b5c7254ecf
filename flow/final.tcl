# Afton-TBU final supplies

# Give M8 and M9 their resistance
# The platform leaves both at zero, which stops the drop analysis of the
# final report (PSM-0021). The values are the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Connect fill, decap and the cells of the last repairs
source $::env(TBU_HOME)/flow/supply_connect.tcl

# Keep the region's cells on VDD_MSAA
# The stock step that follows runs global_connect, whose rule would put every
# VDD pin of the region back on VDD. Only the ground rule is kept.
clear_global_connect
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
