# Clock tree report

set_thread_count 4
set started [clock seconds]
set root [file normalize [file join [file dirname [info script]] ..]]
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) != ""} {
    return $::env($name)
  }
  return $default
}
proc fail {message} {
  puts "clock_report: FAIL $message"
  exit 1
}
proc limit {name} {
  set value [setting $name ""]
  if {$value != "" && (![string is double -strict $value] || $value < 0)} {
    fail "$name '$value' is not a positive number"
  }
  return $value
}

# Read the arguments
# OpenROAD takes no script arguments, so the inputs and the limits come from
# the environment.
set database [setting CLOCK_DB [file join $root build/flow/results/asap7/tbu/base/4_1_cts.odb]]
set spef [setting CLOCK_SPEF ""]
set corner [string toupper [setting CLOCK_CORNER SS]]
set reference [setting CLOCK_REFERENCE ""]
set sdc [setting CLOCK_SDC [file join $root constraints tbu.sdc]]
set compare_database [setting CLOCK_COMPARE_DB ""]
set leaf_radius_um [setting CLOCK_LEAF_RADIUS_UM 20]
set window_pct [setting CLOCK_PORT_WINDOW_PCT 5]
set skew_limit_ps [limit CLOCK_SKEW_LIMIT_PS]
set branch_limit_ps [limit CLOCK_BRANCH_LIMIT_PS]
set slew_limit_ps [limit CLOCK_SLEW_LIMIT_PS]
set leaf_limit_um [limit CLOCK_LEAF_LIMIT_UM]
set displacement_limit_um [limit CLOCK_DISPLACEMENT_LIMIT_UM]
set insertion_limit_ps [limit CLOCK_INSERTION_LIMIT_PS]
set port_limit_ps [limit CLOCK_PORT_LIMIT_PS]
set chain_limit [limit CLOCK_CHAIN_LIMIT]
if {$corner ni {SS TT FF}} {
  fail "CLOCK_CORNER '$corner' is not SS, TT or FF"
}
foreach {name value} [list CLOCK_LEAF_RADIUS_UM $leaf_radius_um CLOCK_PORT_WINDOW_PCT $window_pct] {
  if {![string is double -strict $value] || $value < 0} {
    fail "$name '$value' is not a positive number"
  }
}
foreach file [list $database $sdc $spef $compare_database $reference] {
  if {$file != "" && ![file isfile $file]} {
    fail "no file $file"
  }
}
if {![info exists ::env(FLOW_HOME)]} {
  fail "FLOW_HOME is not set, so the platform's Liberty cannot be found"
}

# Read one corner
# Corners are timed in sessions of their own, because a second corner in the
# same session mixes its delays into the arrivals. The kit holds two fast
# SIMPLE RVT views, so each group is taken at the release that the platform
# itself reads.
set platform $::env(FLOW_HOME)/platforms/asap7
set libraries {}
foreach flavor {RVT LVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set files [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_${release}.lib*]
    if {[llength $files] != 1} {
      fail "expected one $corner Liberty file for $group $flavor in $platform/lib/NLDM, found [llength $files]"
    }
    lappend libraries [lindex $files 0]
  }
}
suppress_message STA 1212
foreach file $libraries {
  read_liberty $file
}

# Read the design
puts "clock_report: reading $database"
if {[catch {read_db $database} message]} {
  fail "cannot read $database: $message"
}
set block [ord::get_db_block]
if {$block == "NULL"} {
  fail "$database holds no block"
}
set dbu [$block getDbUnitsPerMicron]

# Open the tied-on gates
# OpenSTA passes no rising edge through a clock gate whose enable is a
# constant 1, so the session leaves their enables open, as the flow does.
source [file join $root flow tied_gates.tcl]
tied_gates open

# Read the SRAM views
# The fakeram masters have a typical view only, which every corner uses.
set macro_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch -exact $macro_masters [$master getName]] < 0} {
    lappend macro_masters [$master getName]
  }
}
foreach name $macro_masters {
  set file $platform/lib/NLDM/$name.lib
  if {![file isfile $file]} {
    fail "no Liberty view $file for macro $name"
  }
  read_liberty $file
}

# Check the Liberty views
set unlinked 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[get_lib_cells -quiet */[$master getName]] != ""} {
    continue
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr unlinked
      break
    }
  }
}
if {$unlinked > 0} {
  fail "$unlinked instance(s) have no $corner Liberty view"
}

# Check that the tree is built
# Once the tree is built, every load of a clock port is a buffer or an
# inverter. Before that the port drives registers and gates directly.
foreach port {gclk hclk} {
  set net [$block findNet $port]
  if {$net == "NULL" || [llength [$net getBTerms]] == 0} {
    fail "no clock port $port"
  }
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|INV|CKINV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      fail "$port drives [[$iterm getInst] getName] directly, so its tree is not built"
    }
  }
}

# Take the wire loads
if {$spef != ""} {
  puts "clock_report: reading $spef"
  set handle [open $spef]
  set divider /
  for {set line 0} {$line < 40 && [gets $handle text] >= 0} {incr line} {
    regexp {^\*DIVIDER\s+(\S)} $text -> divider
  }
  close $handle

  # Write the tree builder's names plain
  # Under a kept module the tree builder escapes the slashes in its names,
  # while the sign-off SPEF names them plain, so that about 800 clock nets
  # would stay without parasitics. The names change in this session only.
  set renamed 0
  foreach object [concat [$block getInsts] [$block getNets]] {
    if {[regsub -all {\\/} [$object getName] / plain]} {
      $object rename $plain
      incr renamed
    }
  }
  puts "clock_report: $renamed instance and net names written plain"

  # Match the extractor's hierarchy divider
  sta::set_path_divider $divider
  if {[catch {read_spef $spef} message]} {
    fail "cannot read $spef: $message"
  }
  sta::set_path_divider /

  # Check that every clock net has parasitics
  sta::with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
  }
  set unannotated [dict create]
  foreach line [split $annotation \n] {
    if {[regexp {^\s+(\S+)\s*$} $line -> driver]} {
      dict set unannotated $driver 1
    }
  }
  set nets [list [$block findNet gclk] [$block findNet hclk]]
  set tree_nets 0
  set bare {}
  set unloaded {}
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    incr tree_nets
    set driver [$net getFirstOutput]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      lappend unloaded [$net getName]
    } elseif {$driver != "NULL" && [dict exists $unannotated [[$driver getInst] getName]/[[$driver getMTerm] getName]]} {
      lappend bare [$net getName]
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|CKINV|HB|ICG)} [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst getFirstOutput]
      if {$output != "NULL" && [$output getNet] != "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
  puts "clock_report: [dict size $unannotated] drivers without parasitics, [llength $bare] of $tree_nets clock nets"

  # List clock buffers that drive nothing
  # A net with a driver and no load has no wire, so it is not counted as bare.
  if {[llength $unloaded] > 0} {
    puts "clock_report: [llength $unloaded] clock net(s) have no load: [join $unloaded {, }]"
  }
  if {[llength $bare] > 0} {
    fail "[llength $bare] clock net(s) have no parasitics in $spef, such as [lindex $bare 0]"
  }
  set wire_model "SPEF [file tail $spef]"
} else {
  # Estimate wires as the flow does
  source $platform/setRC.tcl
  source [file join $root flow wire_rc.tcl]
  estimate_parasitics -placement
  set wire_model "estimated from placement with the flow's fitted wire values"
}

# Read the constraints
# The SDC times its port delays from the mean register arrival, which needs
# the wire loads above.
set ::clock_tree_built 1
puts "clock_report: reading $sdc"
if {[catch {read_sdc $sdc} message]} {
  fail "cannot read $sdc: $message"
}
foreach name {gclk hclk} {
  set clock [get_clocks -quiet $name]
  if {$clock == ""} {
    fail "no clock $name in $sdc"
  }
  if {![get_property $clock is_propagated]} {
    fail "clock $name is not propagated"
  }
}

# Measure the clock arrival at every sink
# The sign-off helper that the SDC sources gives each register's latency as
# the midpoint of its early and late arrival, so that these figures match the
# sign-off clock check.
puts "clock_report: timing the clock trees"
set latencies [::clock_arrival::latencies {}]
set registers [dict create]
set macros [dict create]
set sta_pins [dict create]
set db_pins [dict create]
set macro_pins [dict create]
foreach name {gclk hclk} {
  dict set registers $name {}
  dict set macros $name {}
  if {![dict exists $latencies $name]} {
    fail "clock $name reaches no register"
  }
  dict for {pin corners} [dict get $latencies $name] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set pin_name [sta::get_full_name $pin]
    set seconds [lindex $corners 1]
    if {![string is double -strict $seconds] || abs($seconds) > 1e-6} {
      fail "$name pin $pin_name has no arrival"
    }
    set picoseconds [expr {$seconds * 1e12}]
    if {[[$inst getMaster] isBlock]} {
      dict set macros $name $pin_name $picoseconds
      dict set macro_pins $pin_name $pin
    } else {
      dict set registers $name $pin_name $picoseconds
      dict set sta_pins $pin_name $pin
      dict set db_pins $pin_name [sta::sta_to_db_pin $pin]
    }
  }
  if {[dict size [dict get $registers $name]] == 0} {
    fail "clock $name reaches no register"
  }
}

# Sum up a set of arrivals
proc spread {arrivals} {
  set values [dict values $arrivals]
  if {[llength $values] == 0} {
    return {}
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] $low $mean $high [expr {$high - $low}]]
}
proc row {label numbers} {
  if {[llength $numbers] == 0} {
    return [format "%-28s %6d %8s %8s %8s %8s" $label 0 - - - -]
  }
  lassign $numbers count low mean high skew
  return [format "%-28s %6d %8.1f %8.1f %8.1f %8.1f" $label $count $low $mean $high $skew]
}
proc report_figures {prefix numbers} {
  if {[llength $numbers] == 0} {
    figure ${prefix}_count 0
    return
  }
  lassign $numbers count low mean high skew
  figure ${prefix}_count $count
  figure ${prefix}_insertion_min_ps [format %.1f $low]
  figure ${prefix}_insertion_mean_ps [format %.1f $mean]
  figure ${prefix}_insertion_max_ps [format %.1f $high]
  figure ${prefix}_skew_ps [format %.1f $skew]
}

# Find the port registers
# A register counts when it captures from an input port with a budget or
# launches to an output port. Inputs bounded by set_max_delay as crossings
# (grst_n, msaa_power_good) and the test controls under case analysis have no
# budget, so their registers are left out.
puts "clock_report: finding the port registers"
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set inputs {}
set outputs {}
foreach port [get_ports *] {
  if {[lsearch -exact $clock_ports [get_full_name $port]] >= 0} {
    continue
  }
  if {[get_property $port direction] == "input"} {
    lappend inputs $port
  } elseif {[get_property $port direction] == "output"} {
    lappend outputs $port
  }
}
set port_pins [dict create]
foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  if {[$end is_path_delay] || ![$end is_check]} {
    continue
  }
  dict set port_pins [sta::get_full_name [get_property $end endpoint_clock_pin]] 1
}
foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
  dict set port_pins [sta::get_full_name $pin] 1
}
set port_registers [dict create]
foreach name {gclk hclk} {
  dict set port_registers $name {}
  dict for {pin arrival} [dict get $registers $name] {
    if {[dict exists $port_pins $pin]} {
      dict set port_registers $name $pin $arrival
    }
  }
}

# Find the delay cells
# A delay cell is a hold or delay buffer by master or name, or a buffer whose
# only load is another buffer, which adds a stage without adding fan-out.
proc delay_cell {inst} {
  set master [[$inst getMaster] getName]
  if {[string match HB* $master] || [string match -nocase *delay* [$inst getName]]} {
    return 1
  }
  if {![string match BUF* $master]} {
    return 0
  }
  set output [$inst getFirstOutput]
  if {$output == "NULL" || [$output getNet] == "NULL"} {
    return 0
  }
  set loads {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [[$iterm getInst] getMaster]
    }
  }
  return [expr {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[lindex $loads 0] getName]]}]
}

# Walk the gclk tree from the port
# The walk passes buffers and inverters, and enters a clock gate by its clock
# pin. The first gate on each path is a root gate. Synthesis names its fine
# gates synth_clock_gate_*, and where one of them comes first (the ungated
# branch of release 1.1) the walk passes it, so that its registers count with
# the ungated branch.
set root_gates {}
set gate_of_sink [dict create]
set tree_cells 0
set delay_cells 0
set chain_longest 0
set long_chains 0
set chain_where -
set visited [dict create]
set stack [list [list [$block findNet gclk] ungated 0 -]]
while {[llength $stack] > 0} {
  lassign [lindex $stack end] net gate chain chain_start
  set stack [lrange $stack 0 end-1]
  if {[dict exists $visited [$net getName]]} {
    fail "the gclk tree reaches net [$net getName] twice"
  }
  dict set visited [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    set output [$inst getFirstOutput]
    if {[string match ICG* $master] || [regexp {^(BUF|INV|CKINV|HB)} $master]} {
      if {[string match ICG* $master] && [[$iterm getMTerm] getName] != "CLK"} {
        fail "gclk reaches $pin_name, which is not the clock pin of the gate"
      }
      incr tree_cells
      set below $gate
      set length 0
      set start -
      if {[string match ICG* $master]} {
        if {$gate == "ungated" && ![string match *synth_clock_gate_* [$inst getName]]} {
          set below [$inst getName]
          lappend root_gates $below
        }
      } elseif {[delay_cell $inst]} {
        incr delay_cells
        set length [expr {$chain + 1}]
        set start [expr {$chain == 0 ? [$inst getName] : $chain_start}]
        if {$length == 3} {
          incr long_chains
        }
        if {$length > $chain_longest} {
          set chain_longest $length
          set chain_where "$start to [$inst getName]"
        }
      }
      if {$output != "NULL" && [$output getNet] != "NULL"} {
        lappend stack [list [$output getNet] $below $length $start]
      }
    } else {
      dict set gate_of_sink $pin_name $gate
    }
  }
}
if {[llength $root_gates] == 0} {
  fail "gclk reaches no root clock gate"
}
set root_gates [lsort $root_gates]
puts "clock_report: gclk tree of $tree_cells cells, root gates [join $root_gates {, }]"

# Check the arrivals against the walk
# Every register and SRAM clock pin that the walk reaches must have an
# arrival, and every pin with a gclk arrival must lie on the walked tree.
proc db_pin {name} {
  set iterm [dict get $::db_pins $name]
  if {[$iterm getNet] == "NULL"} {
    fail "pin $name is not connected"
  }
  return $iterm
}
proc db_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
set timed [dict create]
dict for {pin arrival} [dict merge [dict get $registers gclk] [dict get $macros gclk]] {
  if {[dict exists $db_pins $pin]} {
    set key [db_name [db_pin $pin]]
  } else {
    set key [db_name [sta::sta_to_db_pin [dict get $macro_pins $pin]]]
  }
  if {![dict exists $gate_of_sink $key]} {
    fail "gclk pin $pin has an arrival but is not on the gclk tree from the port"
  }
  dict set timed $key 1
}
set untimed {}
dict for {key gate} $gate_of_sink {
  if {![dict exists $timed $key]} {
    lappend untimed $key
  }
}
if {[llength $untimed] > 0} {
  fail "[llength $untimed] pin(s) on the gclk tree have no arrival, such as [lindex $untimed 0]"
}

# Group the gclk registers by root gate
set branches [dict create]
foreach branch [concat $root_gates ungated] {
  dict set branches $branch {}
}
dict for {pin arrival} [dict get $registers gclk] {
  dict set branches [dict get $gate_of_sink [db_name [db_pin $pin]]] $pin $arrival
}
proc label {name} {
  return [regsub -all {[^A-Za-z0-9]+} $name _]
}

# Time each root gate output
set gate_arrival [dict create]
foreach gate $root_gates {
  set pin [get_pins -quiet $gate/GCLK]
  if {$pin == ""} {
    fail "no pin $gate/GCLK"
  }
  set early [sta::time_ui_sta [get_property $pin arrival_min_rise]]
  set late [sta::time_ui_sta [get_property $pin arrival_max_rise]]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e-6 || abs($early) > 1e-6} {
    fail "root gate output $gate/GCLK has no arrival"
  }
  dict set gate_arrival $gate [expr {($early + $late) / 2 * 1e12}]
}

# Measure the distance to each leaf driver
# The distance is Manhattan, from the register clock pin to the output pin
# that drives its clock net.
set leaf_worst -1.0
set leaf_where ""
set leaf_far 0
foreach name {gclk hclk} {
  dict for {pin arrival} [dict get $registers $name] {
    set iterm [db_pin $pin]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver == "NULL"} {
      fail "$pin is driven straight from a port"
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    lassign [$driver getAvgXY] found driver_x driver_y
    set distance [expr {double(abs($pin_x - $driver_x) + abs($pin_y - $driver_y)) / $dbu}]
    if {$distance > $leaf_radius_um} {
      incr leaf_far
    }
    if {$distance > $leaf_worst} {
      set leaf_worst $distance
      set leaf_where "$pin from [[$driver getInst] getName]"
    }
  }
}

# Compare register places with the second database
set displacement_worst ""
if {$compare_database != ""} {
  puts "clock_report: reading $compare_database"
  set other_db [odb::dbDatabase_create]
  if {[catch {odb::read_db $other_db $compare_database} message]} {
    fail "cannot read $compare_database: $message"
  }
  set other_block [[$other_db getChip] getBlock]
  set displacement_worst 0.0
  set displacement_where ""
  set moved 0
  set missing 0
  foreach name {gclk hclk} {
    dict for {pin arrival} [dict get $registers $name] {
      set inst [[db_pin $pin] getInst]
      set other [$other_block findInst [$inst getName]]
      if {$other == "NULL"} {
        incr missing
        continue
      }
      lassign [$inst getLocation] x y
      lassign [$other getLocation] other_x other_y
      set distance [expr {double(abs($x - $other_x) + abs($y - $other_y)) / $dbu}]
      if {$distance > 0} {
        incr moved
      }
      if {$distance > $displacement_worst} {
        set displacement_worst $distance
        set displacement_where [$inst getName]
      }
    }
  }
  if {$missing > 0} {
    fail "$missing register(s) are not in $compare_database"
  }
}

# Find the worst clock slew at a register
set slew_worst -1.0
set slew_where ""
foreach name {gclk hclk} {
  dict for {pin arrival} [dict get $registers $name] {
    set slew [sta::time_ui_sta [get_property [dict get $sta_pins $pin] slew_max]]
    if {$slew > $slew_worst} {
      set slew_worst $slew
      set slew_where $pin
    }
  }
}
set slew_worst [expr {$slew_worst * 1e12}]

# Print the insertion table
puts ""
puts "Clock tree at $corner, wires $wire_model"
puts "Database: $database"
puts ""
puts [format "%-28s %6s %8s %8s %8s %8s" "Insertion (ps)" Pins Min Mean Max Skew]
set results [dict create]
foreach name {gclk hclk} {
  dict set results $name registers [spread [dict get $registers $name]]
  dict set results $name macros [spread [dict get $macros $name]]
  dict set results $name ports [spread [dict get $port_registers $name]]
  puts [row "$name registers" [dict get $results $name registers]]
  puts [row "$name SRAM clock pins" [dict get $results $name macros]]
  puts [row "$name port registers" [dict get $results $name ports]]
}

# Print the port registers
# Port budgets count from the mean arrival of all registers of the clock, so
# sign-off holds each port register within a share of the period of that
# mean (offset). The spread about the port registers' own mean is the
# window.
puts ""
puts [format "%-28s %6s %8s %8s %8s %8s  %s" "Port registers (ps)" Pins Mean Offset Limit Window "Worst register"]
set port_failed {}
foreach name {gclk hclk} {
  set mean [lindex [dict get $results $name registers] 2]
  set port_mean [lindex [dict get $results $name ports] 2]
  if {$port_mean == ""} {
    fail "no $name port register found"
  }
  set allowed [expr {$window_pct / 100.0 * [sta::time_ui_sta [get_property [get_clocks $name] period]] * 1e12}]
  set offset 0.0
  set window 0.0
  set where -
  dict for {pin arrival} [dict get $port_registers $name] {
    if {abs($arrival - $mean) > $offset} {
      set offset [expr {abs($arrival - $mean)}]
      set where $pin
    }
    set window [expr {max($window, abs($arrival - $port_mean))}]
  }
  dict set results $name offset $offset
  dict set results $name window $window
  puts [format "%-28s %6d %8.1f %8.1f %8.1f %8.1f  %s" $name [dict size [dict get $port_registers $name]] \
    $port_mean $offset $allowed $window $where]
  if {$offset > $allowed} {
    lappend port_failed [format "%s port register %s is %.1f ps from the mean, beyond %.1f ps" $name $where $offset $allowed]
  }
}

# Print the root gate table
puts ""
puts [format "%-28s %8s %6s %8s %8s %8s %8s" "Root gate (ps)" "Gate out" Regs Min Mean Max Skew]
set branch_means {}
set branch_skew 0.0
set branch_skew_where -
dict for {branch arrivals} $branches {
  set numbers [spread $arrivals]
  dict set results branch $branch $numbers
  set gate [expr {[dict exists $gate_arrival $branch] ? [format %.1f [dict get $gate_arrival $branch]] : "-"}]
  if {[llength $numbers] == 0} {
    puts [format "%-28s %8s %6d %8s %8s %8s %8s" $branch $gate 0 - - - -]
    continue
  }
  lassign $numbers count low mean high skew
  lappend branch_means [list $mean $branch]
  if {$skew > $branch_skew} {
    set branch_skew $skew
    set branch_skew_where $branch
  }
  puts [format "%-28s %8s %6d %8.1f %8.1f %8.1f %8.1f" $branch $gate $count $low $mean $high $skew]
}
set branch_means [lsort -real -index 0 $branch_means]
set branch_difference [expr {[lindex $branch_means end 0] - [lindex $branch_means 0 0]}]
puts [format "Spread of the root gates' means: %.1f ps (%s against %s)" $branch_difference \
  [lindex $branch_means end 1] [lindex $branch_means 0 1]]
puts [format "Largest skew below one root gate: %.1f ps (%s)" $branch_skew $branch_skew_where]
puts [format "Delay cells in the gclk tree: %d, longest chain %d (%s), %d chain(s) of more than two" \
  $delay_cells $chain_longest $chain_where $long_chains]

# Print the placement and slew lines
puts ""
puts [format "Leaf driver distance: largest %.2f um (%s), %d registers beyond %s um" \
  $leaf_worst $leaf_where $leaf_far $leaf_radius_um]
if {$displacement_worst != ""} {
  puts [format "Register displacement from %s: largest %.2f um (%s), %d registers moved" \
    $compare_database $displacement_worst $displacement_where $moved]
} else {
  puts "Register displacement: no second database given (CLOCK_COMPARE_DB)"
}
puts [format "Clock slew at register clock pins: worst %.1f ps at %s" $slew_worst $slew_where]
puts ""

# Write the figures
set figures [dict create]
proc figure {name value} {
  dict set ::figures $name $value
  puts "FIGURE $name $value"
}
figure clock_corner $corner
foreach name {gclk hclk} {
  report_figures clock_${name}_register [dict get $results $name registers]
  report_figures clock_${name}_sram [dict get $results $name macros]
  report_figures clock_${name}_port_register [dict get $results $name ports]
  figure clock_${name}_port_offset_ps [format %.1f [dict get $results $name offset]]
  figure clock_${name}_port_window_ps [format %.1f [dict get $results $name window]]
}
figure clock_gclk_port_register_mean_${corner}_ps [format %.1f [lindex [dict get $results gclk ports] 2]]
figure clock_gclk_root_gates [llength $root_gates]
foreach gate $root_gates {
  figure clock_gclk_gate_[label $gate]_arrival_ps [format %.1f [dict get $gate_arrival $gate]]
}
dict for {branch numbers} [dict get $results branch] {
  report_figures clock_gclk_gate_[label $branch] $numbers
}
figure clock_gclk_gate_mean_spread_ps [format %.1f $branch_difference]
figure clock_gclk_gate_skew_max_ps [format %.1f $branch_skew]
figure clock_gclk_tree_cells $tree_cells
figure clock_gclk_delay_cells $delay_cells
figure clock_gclk_delay_chain_max $chain_longest
figure clock_gclk_delay_chains_over_two $long_chains
figure clock_leaf_distance_max_um [format %.2f $leaf_worst]
figure clock_leaf_far_registers $leaf_far
if {$displacement_worst != ""} {
  figure clock_register_displacement_max_um [format %.2f $displacement_worst]
}
figure clock_slew_max_ps [format %.1f $slew_worst]

# Compare with the reference table
# Each row of the table holds a corner, a figure name and its value. Every
# row of this corner must find its figure in this run.
if {$reference != ""} {
  puts ""
  puts "Against [file tail $reference] at $corner"
  puts [format "%-44s %9s %9s %9s" Figure Now Reference Change]
  set handle [open $reference]
  set compared 0
  set number 0
  while {[gets $handle line] >= 0} {
    incr number
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {[llength $line] != 3 || ![string is double -strict [lindex $line 2]]} {
      fail "cannot read line $number of $reference: '$line'"
    }
    lassign $line row_corner name value
    if {$row_corner != $corner} {
      continue
    }
    if {![dict exists $figures $name] || ![string is double -strict [dict get $figures $name]]} {
      fail "figure $name of $reference was not measured"
    }
    set now [dict get $figures $name]
    puts [format "%-44s %9s %9s %+9.1f" $name $now $value [expr {$now - $value}]]
    lappend changes $name [format %.1f [expr {$now - $value}]]
    incr compared
  }
  close $handle
  if {$compared == 0} {
    fail "$reference holds no row for corner $corner"
  }
  foreach {name change} $changes {
    figure ${name}_change $change
  }
}

# Check the limits
# The port limit holds both the offset and the window.
set failures $port_failed
set gclk_skew [lindex [dict get $results gclk registers] 4]
set gclk_insertion [lindex [dict get $results gclk registers] 3]
set port_window [expr {max([dict get $results gclk window], [dict get $results gclk offset])}]
foreach {value limit text} [list \
    $gclk_skew $skew_limit_ps "gclk register skew %.1f ps is above %s ps (CLOCK_SKEW_LIMIT_PS)" \
    $gclk_insertion $insertion_limit_ps "gclk insertion %.1f ps is above %s ps (CLOCK_INSERTION_LIMIT_PS)" \
    $port_window $port_limit_ps "a gclk port register lies %.1f ps from the mean of all gclk registers or of the port registers, above %s ps (CLOCK_PORT_LIMIT_PS)" \
    $chain_longest $chain_limit "the gclk tree holds a chain of %d delay cells, above %s (CLOCK_CHAIN_LIMIT)" \
    $branch_difference $branch_limit_ps "gclk root gate means differ by %.1f ps, above %s ps (CLOCK_BRANCH_LIMIT_PS)" \
    $slew_worst $slew_limit_ps "clock slew %.1f ps is above %s ps (CLOCK_SLEW_LIMIT_PS)" \
    $leaf_worst $leaf_limit_um "a register lies %.2f um from its leaf driver, above %s um (CLOCK_LEAF_LIMIT_UM)" \
    $displacement_worst $displacement_limit_um "a register moved %.2f um, above %s um (CLOCK_DISPLACEMENT_LIMIT_UM)"] {
  if {$limit != "" && $value != "" && $value > $limit} {
    lappend failures [format $text $value $limit]
  }
}
puts "clock_report: [expr {[clock seconds] - $started}] s"
foreach message $failures {
  puts "clock_report: FAIL $message"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "clock_report: PASS"
exit 0
