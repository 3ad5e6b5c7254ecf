# SLVT cell share

set root [file normalize [file join [file dirname [info script]] ..]]
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) != ""} {
    return $::env($name)
  }
  return $default
}
set passed 0
set failed 0
proc finish {} {
  puts "$::passed passed, $::failed failed"
  exit [expr {$::failed == 0 ? 0 : 1}]
}
proc fail {message} {
  puts "slvt_share: FAIL $message"
  incr ::failed
  finish
}

# Read the arguments
# OpenROAD takes no script arguments, so the design and the limit come from
# the environment.
set design [setting SLVT_DESIGN [file join $root build/flow/results/asap7/tbu/base/3_place.odb]]
set limit_pct [setting SLVT_LIMIT_PCT 28]
if {![string is double -strict $limit_pct] || $limit_pct < 0} {
  fail "SLVT_LIMIT_PCT '$limit_pct' is not a percentage"
}
if {![file exists $design]} {
  fail "no database or netlist at $design"
}

# List the masters of every instance
# Fill, tap and decap cells have no function, so they are left out of both
# counts. Macros are no standard cells and are left out too.
set masters {}
set macros 0
if {[string match *.odb $design]} {
  puts "slvt_share: reading database $design"
  if {[catch {read_db $design} message]} {
    fail "cannot read $design: $message"
  }
  set block [ord::get_db_block]
  if {$block == "NULL"} {
    fail "$design holds no block"
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      incr macros
      continue
    }
    lappend masters [$master getName]
  }
} elseif {[regexp {\.v(\.gz)?$} $design]} {
  puts "slvt_share: reading netlist $design"
  if {[string match *.gz $design]} {
    set handle [open "| gzip -dc $design"]
  } else {
    set handle [open $design]
  }
  set text [read $handle]
  close $handle

  # Count the cells of each module
  # A hierarchical netlist is walked from the top, so that a module counts
  # once for every instance of it.
  set module_cells [dict create]
  set module_children [dict create]
  foreach chunk [split [string map [list "\nendmodule" "\x01"] "\n$text"] "\x01"] {
    if {![regexp {\nmodule[ \t]+([^ \t(;]+)} $chunk -> name]} {
      continue
    }
    set body [string range $chunk [string first ";" $chunk [string first "\nmodule" $chunk]] end]
    set cells {}
    set children {}
    foreach {line master} [regexp -all -inline -line {^[ \t]*([A-Za-z_\\][^ \t]*)[ \t]+[^ \t]+[ \t]*\(} $body] {
      if {[regexp {^(module|input|output|inout|wire|reg|assign|always|initial|function|task)$} $master]} {
        continue
      }
      if {[regexp {_ASAP7_75t_[A-Z]+$} $master] || [string match fakeram* $master]} {
        lappend cells $master
      } else {
        lappend children $master
      }
    }
    dict set module_cells $name $cells
    dict set module_children $name $children
  }
  if {[dict size $module_cells] == 0} {
    fail "no module found in $design"
  }
  set instantiated {}
  dict for {name children} $module_children {
    lappend instantiated {*}$children
  }
  set tops {}
  foreach name [dict keys $module_cells] {
    if {[lsearch -exact $instantiated $name] < 0} {
      lappend tops $name
    }
  }
  if {[llength $tops] != 1} {
    fail "expected one top module in $design, found [llength $tops] ($tops)"
  }
  proc collect {name} {
    if {![dict exists $::module_cells $name]} {
      fail "module $name is instantiated but not defined"
    }
    set result [dict get $::module_cells $name]
    foreach child [dict get $::module_children $name] {
      lappend result {*}[collect $child]
    }
    return $result
  }
  foreach master [collect [lindex $tops 0]] {
    if {[string match fakeram* $master]} {
      incr macros
    } else {
      lappend masters $master
    }
  }
} else {
  fail "$design is neither an .odb nor a .v netlist"
}

# Count by threshold voltage
set cells 0
set slvt 0
set excluded 0
set by_flavor [dict create R 0 L 0 SL 0]
foreach name $masters {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    incr excluded
    continue
  }
  if {![regexp {_ASAP7_75t_([A-Z]+)$} $name -> flavor]} {
    fail "cannot tell the threshold voltage of master $name"
  }
  if {![dict exists $by_flavor $flavor]} {
    fail "master $name has an unknown flavor $flavor"
  }
  dict incr by_flavor $flavor
  incr cells
  if {$flavor == "SL"} {
    incr slvt
  }
}
if {$cells == 0} {
  fail "no standard cell found in $design"
}

# Report the share
set share [expr {100.0 * $slvt / $cells}]
puts [format "slvt_share: %d cells (RVT %d, LVT %d, SLVT %d), %d fill, tap and decap cells and %d macros left out" \
  $cells [dict get $by_flavor R] [dict get $by_flavor L] $slvt $excluded $macros]
if {$share > $limit_pct} {
  puts [format "slvt_share: FAIL SLVT share %.2f%% is above %s%%" $share $limit_pct]
  incr failed
} else {
  puts [format "slvt_share: PASS SLVT share %.2f%% is within %s%%" $share $limit_pct]
  incr passed
}
finish
