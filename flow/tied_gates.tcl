# Afton-TBU tied-on clock gates

# Open or tie the enables of the tied-on gates
# OpenSTA passes no rising edge through a clock gate whose enable is a
# constant 1, so every session that times or repairs the block leaves the
# enables open, and ties them again before routing or writing the database.
proc tied_gates { action } {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    if { ![regexp {^clock_tap_[a-z0-9]+$} [$inst getName]] } {
      continue
    }
    set enable [$inst findITerm ENA]
    set net [$block findNet "[$inst getName]_enable"]
    if { $net == "NULL" } {
      error "tied gates: net [$inst getName]_enable not found"
    }
    if { $action == "open" } {
      if { [$enable getNet] != "NULL" } {
        $enable disconnect
      }
    } elseif { $action == "tie" } {
      if { [$enable getNet] == "NULL" } {
        $enable connect $net
      }
    } else {
      error "tied gates: unknown action $action"
    }
    incr count
  }
  puts "tied gates: $count enables, $action"
  return $count
}
