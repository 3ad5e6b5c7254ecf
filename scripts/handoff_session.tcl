# Hand-off session procedures

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) == ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc fail {message} {
  puts "$::session: FAIL $message"
  exit 1
}

proc progress {message} {
  puts [format "%s: \[%d s\] %s" $::session [expr {[clock seconds] - $::started}] $message]
}

# Drop the escape before slashes in names
# The tree builder escapes the slashes of the module names that it copies into
# its buffer names. Sign-off extracts its parasitics after this rename, so the
# views use the same names.
proc plain_names {block} {
  set renamed 0
  foreach object [concat [$block getInsts] [$block getNets]] {
    if {[regsub -all {\\/} [$object getName] / plain]} {
      $object rename $plain
      incr renamed
    }
  }
  return $renamed
}

# Read the cells of one corner and the layout
proc read_block {libraries database} {
  source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
  progress "reading [llength $libraries] Liberty files"
  foreach library $libraries {
    read_liberty $library
  }
  progress "reading $database"
  read_db $database
  set block [ord::get_db_block]
  if {$block == "NULL" || [$block getName] != "tbu"} {
    fail "$database holds no block tbu"
  }
  plain_names $block

  set unlinked {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins > 0 && [get_lib_cells -quiet */[$master getName]] == ""} {
      lappend unlinked [$master getName]
    }
  }
  if {[llength $unlinked] > 0} {
    fail "[llength $unlinked] instances have no Liberty cell, such as [lrange [lsort -unique $unlinked] 0 4]"
  }
  return $block
}

# Load the parasitics from a SPEF or the placement
# A SPEF is read with its own divider, as sign-off reads it.
proc load_parasitics {parasitics} {
  if {$parasitics == "estimate"} {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
    return
  }
  set handle [open $parasitics]
  set divider ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      break
    }
  }
  close $handle
  if {$divider == ""} {
    fail "$parasitics has no *DIVIDER line"
  }
  sta::set_path_divider $divider
  read_spef $parasitics
  sta::set_path_divider /
}

# Read a constraints file and fail on any warning
proc read_constraints {sdc} {
  utl::teeStringBegin
  set read_error [catch {read_sdc $sdc} message]
  set read_log [utl::teeStringEnd]
  if {$read_error} {
    fail "cannot read $sdc: $message"
  }
  set warnings [regexp -all -inline -line {^\[WARNING STA-.*$} $read_log]
  if {[llength $warnings] > 0} {
    fail "[llength $warnings] warnings while reading $sdc, the first: [lindex $warnings 0]"
  }
}

# Check that every loaded net has its parasitics
# Unused inputs and unused macro outputs drive nothing, so they have no
# parasitics and are left out.
proc check_annotation {block} {
  utl::teeStringBegin
  report_parasitic_annotation -report_unannotated
  set annotation [utl::teeStringEnd]
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.} \
      $annotation -> listed listing partial]} {
    fail "cannot read the report of report_parasitic_annotation"
  }
  set names {}
  foreach line [split $listing "\n"] {
    if {[string trim $line] != ""} {
      lappend names [string trim $line]
    }
  }
  if {[llength $names] != $listed} {
    fail "report_parasitic_annotation counts $listed unannotated drivers and names [llength $names]"
  }
  set loaded {}
  foreach name $names {
    set bterm [$block findBTerm $name]
    if {$bterm != "NULL"} {
      set net [$bterm getNet]
    } else {
      set pin [get_pins -quiet $name]
      if {$pin == ""} {
        fail "unannotated driver $name is neither a pin nor a port"
      }
      set net [[sta::sta_to_db_pin $pin] getNet]
    }
    if {$net == "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend loaded $name
    }
  }
  if {[llength $loaded] > 0 || $partial > 0} {
    fail "[llength $loaded] loaded drivers have no parasitics and $partial only some, such as [lrange $loaded 0 4]"
  }
  return [expr {$listed - [llength $loaded]}]
}
