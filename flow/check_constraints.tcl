# Afton-TBU constraint checks

# Read the constraints again to catch names that match nothing
# The first read happens before any hook, so its warnings cannot be caught.
# A second read of the same file sets the same values.
utl::teeStringBegin
read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
set messages [utl::teeStringEnd]
set warnings [regexp -all -inline -line {^\[WARNING STA-.*$} $messages]
puts "constraints: [llength $warnings] warnings while reading the constraints"

# Look for unconstrained endpoints, unclocked registers and loops
source $::env(TBU_HOME)/flow/check_setup.tcl

if { [llength $warnings] + $setup_findings > 0 } {
  error "constraints: [llength $warnings] constraint warnings and\
    $setup_findings check_setup findings, listed above"
}
