# ECO 1 rule check of the routed block in a session of its own
# The detailed router keeps its own copy of the design between calls in one
# session, so the stage writes the block and checks it here, from the
# database alone, with every net a plain routed net. A check of the whole
# block in one window took 35 GB beside the stage's session and was killed,
# so the check runs in the tiles that the stage lists (ECO1_CHECK_BOXES, one
# box in database units a line), and the reports are joined in one file.
read_db $::env(ECO1_CHECK_DB)
set output [open $::env(ECO1_CHECK_REPORT) w]
set boxes [open $::env(ECO1_CHECK_BOXES)]
set count 0
while { [gets $boxes line] >= 0 } {
  if { [llength $line] != 4 } {
    error "check routing: unparsed box '$line' in $::env(ECO1_CHECK_BOXES)"
  }
  set tile_report $::env(ECO1_CHECK_REPORT).tile
  file delete -force $tile_report
  drt::check_drc -output_file $tile_report -box $line
  if { ![file exists $tile_report] } {
    error "check routing: no report for the tile $line"
  }
  set input [open $tile_report]
  set text [read $input]
  close $input
  puts -nonewline $output $text
  # A tile's own report, kept by the caller for later checks of the same block
  if { [info exists ::env(ECO1_CHECK_TILE_DIR)] } {
    set kept [open $::env(ECO1_CHECK_TILE_DIR)/[join $line _].rpt w]
    puts -nonewline $kept $text
    close $kept
  }
  file delete -force $tile_report
  incr count
}
close $boxes
close $output
puts "check routing: $count tiles checked"
if { $count == 0 } {
  error "check routing: no tile to check"
}
