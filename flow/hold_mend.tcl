# Afton-TBU hold mend

# repair_timing -hold leaves endpoints whose data net also feeds setup-critical
# loads, because a buffer on the shared net would slow those loads (seen from
# frag_quad into u_input, 71 ps short). Each such D pin gets its own delay
# cells, one at a time, while its setup keeps the flow's margin.

# Choose the delay cells
# HB4 adds about 100 ps at the slow corner and HB1 about 40, so the setup
# slack must exceed the margin by that much before a cell goes in.
set mend_cells {}
foreach {name room} {HB4xp67_ASAP7_75t_R 100 HB1xp67_ASAP7_75t_R 45} {
  if { [llength [get_lib_cells */$name]] == 0 } {
    error "hold mend: $name not found"
  }
  lappend mend_cells $name $room
}

set mend_margin $::env(HOLD_SLACK_MARGIN)
set mend_setup_margin $::env(SETUP_SLACK_MARGIN)
set mended 0
set left {}

# Find the worst slack at a pin over every path group
proc worst_slack_to { pin delay } {
  set worst 1e9
  foreach path [find_timing_paths -path_delay $delay -to $pin -group_path_count 10] {
    set worst [expr { min($worst, [get_property $path slack]) }]
  }
  return $worst
}

# Collect the endpoints below the hold margin
set mend_paths [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
  -slack_max $mend_margin]
set mend_pins {}
foreach path $mend_paths {
  set pin [get_property $path endpoint]
  if { [catch { sta::sta_to_db_pin $pin } iterm] || $iterm == "NULL" } {
    continue
  }
  if { [$iterm getIoType] == "INPUT" && [[$iterm getInst] findITerm CLK] != "NULL" } {
    lappend mend_pins [list $pin $iterm]
  }
}
puts "hold mend: [llength $mend_pins] register inputs below $mend_margin ps of hold"

# Add delay cells at each pin
foreach entry $mend_pins {
  lassign $entry pin iterm
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  for { set step 0 } { $step < 4 } { incr step } {
    set hold [worst_slack_to $pin min]
    set setup [worst_slack_to $pin max]
    set cell ""
    foreach {candidate room} $mend_cells {
      if { $setup >= $mend_setup_margin + $room } {
        set cell $candidate
        break
      }
    }
    if { $hold >= $mend_margin || $cell == "" } {
      break
    }
    insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name hold_mend -net_name hold_mend_net
    incr mended
  }
  set hold [worst_slack_to $pin min]
  if { $hold < 0 } {
    lappend left "$name ([format %.1f $hold] ps)"
  }
}
puts "hold mend: $mended delay cells added"
if { [llength $left] > 0 } {
  puts "hold mend: [llength $left] register inputs still miss hold: [join [lrange $left 0 9] {, }]"
}
