# Flat netlist dump

read_db $::env(NETLIST_DB)
set block [ord::get_db_block]
set stream [open $::env(NETLIST_FILE) w]

# Write the ports
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  puts $stream [list port [$bterm getName] [$bterm getIoType] [expr { $net == "NULL" ? "" : [$net getName] }]]
}

# Write every instance with its signal pins
set count 0
foreach inst [$block getInsts] {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    lappend pins [[$iterm getMTerm] getName] [$iterm getIoType] [$net getName]
  }
  puts $stream [list inst [$inst getName] [[$inst getMaster] getName] $pins]
  incr count
}
close $stream
puts "netlist: $count instances and [llength [$block getBTerms]] ports written to $::env(NETLIST_FILE)"
