# ECO 1: rule check with every net released, and repair of its markers
# Runs after eco/eco1.tcl, which writes 5_7_eco1.odb. Each pass is a session
# of its own (eco/marker_pass.tcl); the first checks the tiles of every net
# routed otherwise than in the released block, each later one the tiles of
# the nets that the pass before routed. The checked block becomes
# 5_route.odb once a pass finds no new marker. Otherwise, after six passes,
# the block with the fewest markers is written with them, for sign-off to
# judge.

set results $::env(RESULTS_DIR)
set start_time [clock seconds]
file delete -force $results/5_route.odb $results/5_8_eco1_markers.odb $results/5_8_eco1_keepouts.txt \
  $results/5_8_eco1_seen.txt \
  $results/5_8_eco1_released_tiles

# Wires of the released block, against which each pass finds the nets that
# are already routed otherwise
set ::env(ECO1_DIGEST_DB) $results/../eco/6_final.odb
set ::env(ECO1_DIGEST_FILE) $results/5_8_eco1_released_wires.txt
exec $::env(OPENROAD_EXE) -no_init -no_splash -threads 1 -exit \
  $::env(TBU_HOME)/eco/wire_digest.tcl >@ stdout 2>@ stderr

# Nets whose pins changed, from the stage's last list of new cells and nets
set lists [lsort -dictionary [glob -nocomplain $results/5_7_eco1_new_*.txt]]
if { [llength $lists] == 0 } {
  error "eco1: no list of changed nets from the stage"
}
set changed {}
set stream [open [lindex $lists end]]
while { [gets $stream line] >= 0 } {
  if { [llength $line] != 2 || [lindex $line 0] ni {cell net} } {
    close $stream
    error "eco1: unparsed line in [lindex $lists end]: $line"
  }
  if { [lindex $line 0] == "net" } {
    lappend changed [lindex $line 1]
  }
}
close $stream
set stream [open $results/5_8_eco1_changed.txt w]
foreach name $changed {
  puts $stream [list $name]
}
close $stream
file copy -force $results/5_8_eco1_changed.txt $results/5_8_eco1_routed.txt
set stream [open $results/5_8_eco1_freed.txt w]
close $stream
puts "eco1: markers: [llength $changed] nets changed in the stage"

set block_file $results/5_7_eco1.odb
set found [dict create]
for { set pass 1 } { 1 } { incr pass } {
  set ::env(ECO1_PASS) $pass
  set ::env(ECO1_PASS_IN) $block_file
  set ::env(ECO1_PASS_OUT) $results/5_8_eco1_pass_$pass.odb
  set ::env(ECO1_ROUTED) $results/5_8_eco1_routed.txt
  set ::env(ECO1_CHANGED) $results/5_8_eco1_changed.txt
  set ::env(ECO1_FREED) $results/5_8_eco1_freed.txt
  set ::env(ECO1_PASS_STATE) $results/5_8_eco1_state.txt
  set ::env(ECO1_RELEASED_WIRES) $results/5_8_eco1_released_wires.txt
  set ::env(ECO1_KEEPOUTS) $results/5_8_eco1_keepouts.txt
  set ::env(ECO1_SEEN) $results/5_8_eco1_seen.txt
  file delete -force $::env(ECO1_PASS_STATE)
  exec $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(NUM_CORES) -exit \
    $::env(TBU_HOME)/eco/marker_pass.tcl >@ stdout 2>@ stderr
  set stream [open $::env(ECO1_PASS_STATE)]
  set state [split [string trim [read $stream]] "\n"]
  close $stream
  if { [lindex $state 0] == "clean" } {
    break
  }
  if { [lindex [lindex $state 0] 0] == "left" } {
    dict set found $block_file [lindex [lindex $state 0] 1]
    puts "eco1: markers: [lindex [lindex $state 0] 1] new routing markers left after six repair passes"
    break
  }
  if { [lindex [lindex $state 0] 0] != "routed" || [llength [lindex $state 0]] != 2 } {
    error "eco1: markers: unparsed state of pass $pass: [lindex $state 0]"
  }
  dict set found $block_file [lindex [lindex $state 0] 1]
  set stream [open $results/5_8_eco1_routed.txt w]
  puts -nonewline $stream [join [lrange $state 1 end] "\n"]
  puts $stream ""
  close $stream
  set block_file $::env(ECO1_PASS_OUT)
}
set stream [open $results/5_8_eco1_freed.txt]
set freed [lsort -unique [split [string trim [read $stream]] "\n"]]
close $stream
puts "eco1: markers: [expr { $pass - 1 }] repair passes;\
 [llength [lsearch -all -inline -not $freed {}]] released nets routed again that were routed as before"
# A pass can leave more markers than it found (in a trial, routing a long
# released net again beside held wires gave 13 new markers along it), so
# unless the last block is clean, the block with the fewest markers, the
# earliest of equals, is the one written for sign-off to judge.
if { [dict size $found] > 0 && [lindex $state 0] != "clean" } {
  set best ""
  dict for {file count} $found {
    puts "eco1: markers: [file tail $file]: $count new routing markers"
    if { $best == "" || $count < [dict get $found $best] } {
      set best $file
    }
  }
  set block_file $best
  puts "eco1: markers: [file tail $block_file] written, with [dict get $found $block_file] new routing markers"
}
file copy -force $block_file $results/5_route.odb
file copy -force $block_file $results/5_8_eco1_markers.odb
puts "eco1: markers: took [expr { ([clock seconds] - $start_time) / 60 }] minutes"
