# Afton-TBU checks after global placement

# Fence the cells that timing-driven placement added
# Its buffers join no group, so they are assigned here, and cells on the
# wrong side of the region edge are moved across it before the timing is
# measured.
source $::env(TBU_HOME)/flow/region_cells.tcl
source $::env(TBU_HOME)/flow/wire_rc.tcl
estimate_parasitics -placement

source $::env(TBU_HOME)/flow/place_report.tcl
source $::env(TBU_HOME)/flow/spares.tcl
