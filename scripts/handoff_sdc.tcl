# Hand-off constraints of one mode

set session handoff_sdc
set started [clock seconds]
source [file join [file dirname [info script]] handoff_session.tcl]

set mode [setting HANDOFF_MODE]
set session "handoff_sdc: $mode"
set parasitics [setting HANDOFF_PARASITICS]
set sdc_out [setting HANDOFF_SDC_OUT]
set_thread_count [setting HANDOFF_THREADS]

# Read the block at the slow corner
# The port budgets count from the mean clock arrival at the registers, and
# the register that stands for it is found from the slow corner's parasitics.
set block [read_block [setting HANDOFF_LIBS] [setting HANDOFF_DB]]
progress "parasitics from $parasitics"
load_parasitics $parasitics

# Read the mode's constraints in the order that sign-off reads them
set ::clock_tree_built [setting HANDOFF_CLOCK_TREE]
foreach sdc [setting HANDOFF_MODE_SDC] {
  read_constraints $sdc
  progress "read $sdc"
}

# Write them with every query resolved
write_sdc -no_timestamp $sdc_out
progress "wrote $sdc_out"
