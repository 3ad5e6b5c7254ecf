# Afton-TBU constraint completeness

# Run check_setup and judge what it lists
# check_setup lists an input or endpoint that only a set_max_delay times as
# unconstrained, so such an item counts as constrained when the timer finds
# a path through it.
utl::teeStringBegin
check_setup -verbose
set setup_messages [utl::teeStringEnd]
set setup_findings 0
set kind ""
foreach line [split $setup_messages "\n"] {
  if { [regexp {^Warning: There (?:is|are) \d+ (.*?)\.?$} $line -> kind] } {
    if { ![string match "*missing set_input_delay*" $kind]
      && ![string match "unconstrained endpoint*" $kind] } {
      incr setup_findings
    }
    continue
  }
  if { ![regexp {^\s+(\S+)\s*$} $line -> name] } {
    continue
  }
  set paths {}
  if { [string match "*missing set_input_delay*" $kind] } {
    set paths [find_timing_paths -from [get_ports $name] -path_delay max]
  } elseif { [string match "unconstrained endpoint*" $kind] } {
    set objects [get_ports -quiet $name]
    if { $objects == "" } {
      set objects [get_pins $name]
    }
    set paths [find_timing_paths -to $objects -path_delay max]
  }
  if { [llength $paths] > 0 } {
    puts "check setup: $name is timed by a path delay alone"
  } else {
    puts "check setup: $kind: $name"
    incr setup_findings
  }
}
puts "check setup: $setup_findings findings"
