# Afton-TBU supply checks

set block [ord::get_db_block]
set failures 0

# Check that every supply pin is on a net of its kind
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != $type } {
      if { $unconnected < 10 } {
        puts "grid check: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
      incr unconnected
    }
  }
}
puts "grid check: $unconnected supply pins off their nets"
if { $unconnected > 0 } {
  incr failures
}

# Check each supply net
# Cells are not placed yet, so only the grid and the macros are judged here.
set supplies 0
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  incr supplies
  puts "grid check: [$net getName]"
  if { [catch { check_power_grid -net [$net getName] -floorplanning } message] } {
    puts "grid check: [$net getName] failed: $message"
    incr failures
  }
}
if { $supplies < 2 } {
  puts "grid check: only $supplies supply nets"
  incr failures
}

if { $failures > 0 } {
  error "grid check: $failures failures"
}
