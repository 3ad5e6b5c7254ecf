# Afton-TBU detailed placement preparation

# Fence the cells that the resizer added
source $::env(TBU_HOME)/flow/region_cells.tcl

# Legalize each side of the region edge
source $::env(TBU_HOME)/flow/legalize.tcl
