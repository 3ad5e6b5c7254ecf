# Static IR drop at peak load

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
  puts "ir_drop: FAIL $message"
  exit 1
}

# Read the limits
set limits_file [file join $root signoff tbu.limits.toml]
if {[catch {open $limits_file} handle]} {
  fail "cannot read $limits_file"
}
set limits [read $handle]
close $handle
if {![regexp {ir_drop_pct\s*=\s*([0-9.]+)} $limits -> limit_pct]} {
  fail "no ir_drop_pct in $limits_file"
}
if {![regexp {macro_mw\s*=\s*\{([^\}]*)\}} $limits -> macro_list]} {
  fail "no macro_mw in $limits_file"
}
set macro_mw [dict create]
foreach entry [split $macro_list ,] {
  if {![regexp {^\s*(\S+)\s*=\s*([0-9.]+)\s*$} $entry -> name value]} {
    fail "cannot parse macro_mw entry '$entry'"
  }
  dict set macro_mw $name $value
}

# Set the load and supply
set load_factor [setting IR_LOAD_FACTOR 1.25]
if {![string is double -strict $load_factor] || $load_factor <= 0.0} {
  fail "load factor '$load_factor' is not a positive number"
}
set supply_volts 0.7
set database [setting IR_DB [file join $root build/flow/results/asap7/tbu/base/6_final.odb]]
set report_dir [file normalize [setting IR_REPORT_DIR [file join $root build/pdn/ir]]]
file mkdir $report_dir

# Read the design
if {![file exists $database]} {
  fail "no database $database"
}
puts "ir_drop: reading $database"
read_db $database
set block [ord::get_db_block]
if {$block == "NULL"} {
  fail "$database holds no block"
}
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  fail "$unplaced instance(s) are not placed, so their current has no place"
}

# Read the typical corner
set platform $::env(FLOW_HOME)/platforms/asap7
foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_TT_nldm_2*.lib*]] {
  read_liberty $file
}
foreach macro [dict keys $macro_mw] {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Check the Liberty views
# Taps, fill and decaps have no signal pins and no view, and draw nothing here.
set unlinked 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [get_lib_cells -quiet */[$master getName]] != ""} {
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
  fail "$unlinked standard cell(s) have no typical Liberty view"
}

# Set wire resistance
# The platform gives M8 and M9 no resistance. Sign-off solves them with the
# sheet resistance of M7 and ignores set_layer_rc, so the grid takes M7's
# value here too. The extraction rules' 0.336 and 0.356 ohm/sq read about
# 7% lower on VDD and VSS.
source $platform/setRC.tcl
set tech [ord::get_db_tech]
set sheet_ohms [[$tech findLayer M7] getResistance]
if {$sheet_ohms <= 0.0} {
  fail "M7 has no resistance after $platform/setRC.tcl"
}
foreach layer {M8 M9} {
  [$tech findLayer $layer] setResistance $sheet_ohms
}

# Read the constraints
set sdc [setting IR_SDC [file join $root constraints tbu.sdc]]
if {[catch {read_sdc $sdc} message]} {
  fail "cannot read $sdc: $message"
}

# Propagate the clocks through a built tree
# Once the tree is built, every load of a clock port is a buffer or an
# inverter. Before that the ports drive the registers directly and the
# clocks stay ideal.
set tree_built 1
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [$block findNet [get_full_name $source]]
    if {$net == "NULL"} {
      fail "no net at clock source [get_full_name $source]"
    }
    foreach iterm [$net getITerms] {
      if {![regexp {^(BUF|INV|CKINV|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set tree_built 0
      }
    }
  }
}
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# Take the wire loads
# A routed database is extracted with the platform's rules, and a placed one
# is estimated from placement.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] != "NULL"} {
    incr routed
  }
}
if {$routed > 0} {
  puts "ir_drop: extracting $routed routed nets"
  define_process_corner -ext_model_index 0 X
  if {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
    fail "extraction: $message"
  }
  set wire_model "extracted from $routed routed nets"
} else {
  estimate_parasitics -placement
  set wire_model "estimated from placement"
}
set wire_model "$wire_model, clocks [expr {$tree_built ? {propagated} : {ideal}}]"

# Annotate the activity
# The table holds each net's toggles and time high over the peak window of
# the testbench's peak-load run on this database's own netlist. Its names
# carry slashes, which the SAIF reader cannot take, so the activity is set net
# by net against gclk.
set activity [setting IR_ACTIVITY ""]
if {$activity != ""} {
  if {[catch {open $activity} handle]} {
    fail "cannot read $activity"
  }
  puts "ir_drop: activity from $activity"
  if {[gets $handle header] < 0 || ![regexp {^duration_ps (\d+)$} $header -> duration_ps]
      || $duration_ps == 0} {
    fail "$activity does not start with its duration"
  }
  set period_ps [expr {[get_property [get_clocks gclk] period] * 1.0}]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set listed 0
  set unknown_nets 0
  set annotated_pins 0
  while {[gets $handle line] >= 0} {
    if {[llength $line] != 3 || ![string is integer -strict [lindex $line 1]]
        || ![string is integer -strict [lindex $line 2]]} {
      fail "unparsed line in $activity: $line"
    }
    lassign $line name toggles high_ps
    incr listed
    set net [get_nets -quiet $name]
    if {$net == ""} {
      incr unknown_nets
      continue
    }
    set toggles_per_cycle [expr {$toggles * $period_ps / $duration_ps}]
    set duty [expr {double($high_ps) / $duration_ps}]
    set pins [get_pins -quiet -of_objects $net]
    if {[llength $pins] > 0} {
      set_power_activity -pins $pins -activity $toggles_per_cycle -duty $duty -clock [get_clocks gclk]
      incr annotated_pins [llength $pins]
    }
    set port [get_ports -quiet $name]
    if {$port != "" && [get_property $port direction] == "input" && [lsearch -exact $clock_ports $name] < 0} {
      set_power_activity -input_ports $port -activity $toggles_per_cycle -duty $duty -clock [get_clocks gclk]
    }
  }
  close $handle

  # Hold the annotation to most pins
  # A table from another database's netlist misses many of these names.
  set all_pins 0
  foreach inst [get_cells *] {
    incr all_pins [llength [get_pins -quiet -of_objects $inst]]
  }
  set coverage [expr {$all_pins == 0 ? 0.0 : 100.0 * $annotated_pins / $all_pins}]
  puts [format "ir_drop: %d of %d nets found, %d of %d pins annotated (%.1f%%), window %.1f ns" \
    [expr {$listed - $unknown_nets}] $listed $annotated_pins $all_pins $coverage [expr {$duration_ps / 1e3}]]
  if {$coverage < 95.0} {
    fail [format "only %.1f%% of the pins have activity from $activity" $coverage]
  }
} else {
  set_power_activity -global -activity 0.1 -duty 0.5
}

# Sum standard-cell power
# Switching power stays with the driver of each net, whose supply pins source
# that current.
set scene [sta::cmd_scene]
set leakage_total 0.0
set dynamic_total 0.0
set cell_leakage [dict create]
set cell_dynamic [dict create]
set macro_liberty [dict create]
foreach inst [get_cells *] {
  set db_inst [sta::sta_to_db_inst $inst]
  lassign [sta::instance_power $inst $scene] internal switching leakage total
  if {[[$db_inst getMaster] isBlock]} {
    dict set macro_liberty [$db_inst getName] $total
    continue
  }
  dict set cell_leakage [$db_inst getName] $leakage
  dict set cell_dynamic [$db_inst getName] [expr {$internal + $switching}]
  set leakage_total [expr {$leakage_total + $leakage}]
  set dynamic_total [expr {$dynamic_total + $internal + $switching}]
}
if {$dynamic_total <= 0.0} {
  fail "standard cells draw no dynamic power"
}
puts [format "ir_drop: standard cells %.3f mW dynamic, %.3f mW leakage" \
  [expr {$dynamic_total * 1e3}] [expr {$leakage_total * 1e3}]]
set liberty_mw 0.0
dict for {name watts} $macro_liberty {
  set liberty_mw [expr {$liberty_mw + $watts * 1e3}]
}
puts [format "ir_drop: macros %.3f mW from Liberty" $liberty_mw]

# Scale an estimate
# Without activity, only the dynamic part is scaled to reach the estimate,
# because leakage does not depend on activity. Scaling a cell's whole power
# would put tie cells, which have no dynamic power, below their own leakage.
if {$activity != ""} {
  set dynamic_scale 1.0
  set cell_model [format "internal, switching and leakage power from %s (%.1f ns), %.2f mW in all" \
    $activity [expr {$duration_ps / 1e3}] [expr {($dynamic_total + $leakage_total) * 1e3}]]
} else {
  set cell_mw [setting IR_CELL_MW 35.0]
  set dynamic_scale [expr {($cell_mw * 1e-3 - $leakage_total) / $dynamic_total}]
  if {$dynamic_scale <= 0.0} {
    fail [format "leakage alone (%.3f mW) exceeds the %s mW estimate" [expr {$leakage_total * 1e3}] $cell_mw]
  }
  puts [format "ir_drop: ESTIMATE, dynamic power scaled by %.3f to %s mW of cells" $dynamic_scale $cell_mw]
  set cell_model [format "ESTIMATE: leakage as the timer gives it, internal and switching power at the default activity 0.1 scaled by %.3f, %s mW in all" \
    $dynamic_scale $cell_mw]
}

# Take out the timer's own power
# analyze_power_grid adds the timer's power of each instance to the power set
# with set_pdnsim_inst_power, so each instance is given its load less what the
# timer counts. The estimate's default activity is cleared first, which leaves
# leakage. A real activity stays, and only the load factor's share is added.
if {$activity == ""} {
  foreach clock [all_clocks] {
    delete_clock $clock
  }
  create_clock -name idle -period 909
  set_power_activity -global -activity 0.0 -duty 0.5
}
set residual [dict create]
foreach inst [get_cells *] {
  dict set residual [[sta::sta_to_db_inst $inst] getName] [lindex [sta::instance_power $inst $scene] 3]
}

# Load every instance
# A macro draws its Liberty power and its figure in the limits on top, which
# is how sign-off reads macro_mw.
set rail_mw [dict create VDD 0.0 VDD_MSAA 0.0 VSS 0.0]
set macro_count 0
set missing 0
set short 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    if {![dict exists $macro_mw [$master getName]]} {
      fail "no power given for macro [$master getName]"
    }
    set watts [expr {[dict get $macro_liberty $name] + [dict get $macro_mw [$master getName]] * 1e-3}]
    incr macro_count
  } elseif {[dict exists $cell_leakage $name]} {
    set watts [expr {[dict get $cell_leakage $name] + [dict get $cell_dynamic $name] * $dynamic_scale}]
  } else {
    incr missing
    continue
  }
  set watts [expr {$watts * $load_factor}]
  set timer_watts [expr {[dict exists $residual $name] ? [dict get $residual $name] : 0.0}]
  # Allow for the timer's single-precision total at a load factor of 1.
  if {$watts > $timer_watts} {
    set_pdnsim_inst_power -inst $name -power [expr {$watts - $timer_watts}]
  } elseif {$watts < $timer_watts * (1.0 - 1e-6)} {
    incr short
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] == "POWER" && [$iterm getNet] != "NULL"} {
      set rail [[$iterm getNet] getName]
      dict set rail_mw $rail [expr {[dict get $rail_mw $rail] + $watts * 1e3}]
      dict set rail_mw VSS [expr {[dict get $rail_mw VSS] + $watts * 1e3}]
      break
    }
  }
}
if {$short > 0} {
  fail "$short instance(s) draw more in the timer than their load"
}
if {$missing > 0} {
  fail "$missing instance(s) have no power from the timer"
}

# Solve each rail
set rows {}
set failed 0
foreach {net volts} [list VDD $supply_volts VDD_MSAA $supply_volts VSS 0.0] {
  set db_net [$block findNet $net]
  if {$db_net == "NULL"} {
    fail "no net $net"
  }
  set bumps 0
  foreach bterm [$db_net getBTerms] {
    incr bumps [llength [$bterm getBPins]]
  }
  if {$bumps == 0} {
    fail "$net has no bump pins"
  }
  puts "ir_drop: solving $net over $bumps bump(s)"
  set_pdnsim_net_voltage -net $net -voltage $volts
  set voltage_file $report_dir/$net.voltage.csv
  file delete $voltage_file
  if {[catch {analyze_power_grid -net $net -voltage_file $voltage_file \
      -error_file $report_dir/$net.errors.rpt} message]} {
    fail "analyze_power_grid on $net: $message"
  }

  # Find the worst instance pin
  set handle [open $voltage_file]
  gets $handle
  set worst -1.0
  set where ""
  set pins 0
  while {[gets $handle line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6} {
      fail "unparsed line in $voltage_file: $line"
    }
    lassign $fields instance terminal layer x y voltage
    set drop [expr {abs($volts - $voltage)}]
    incr pins
    if {$drop > $worst} {
      set worst $drop
      set where "$instance ($x, $y)"
    }
  }
  close $handle
  if {$pins == 0} {
    fail "no instance pins in $voltage_file"
  }
  set drop_pct [expr {100.0 * $worst / $supply_volts}]
  set result [expr {$drop_pct <= $limit_pct ? "pass" : "FAIL"}]
  if {$result == "FAIL"} {
    set failed 1
  }
  set milliwatts [dict get $rail_mw $net]
  lappend rows [format "%-9s %5d %9.2f %9.2f %9.2f %8.2f %6s  %s" $net $bumps $milliwatts \
    [expr {$milliwatts / $supply_volts}] [expr {$worst * 1e3}] $drop_pct $result $where]
}

# Write the report
if {$tree_built} {
  set clock_note "Each buffer of the clock tree carries the switching power of the net it drives."
} else {
  set clock_note "Without a clock tree each clock gate carries the switching power of its whole gated net, and the nets of the clock ports draw nothing."
}
set macro_text {}
dict for {name value} $macro_mw {
  lappend macro_text "$name $value mW"
}
set macro_text [join $macro_text {, }]
set report [list \
  "Static IR drop at $load_factor times peak load" \
  "" \
  "Database: $database" \
  "Supply: $supply_volts V, limit $limit_pct % on every rail" \
  "" \
  "Current model:" \
  "  Each instance draws its power divided by the supply as a constant current at its supply pins." \
  [format "  Macros: %d, each at its Liberty power (%.2f mW in all) plus its figure in the limits (%s)." \
    $macro_count $liberty_mw $macro_text] \
  "  Standard cells: $cell_model, at the typical corner." \
  "  Every figure is then multiplied by $load_factor." \
  "  Wire loads: $wire_model." \
  [format "  Grid: the platform's resistances, with M8 and M9 at M7's %.3f ohm/sq." $sheet_ohms] \
  "  Bumps are ideal sources at the rail's voltage on the M9 pins under each footprint." \
  "  $clock_note" \
  "Not modelled: package and bump resistance, dynamic drop and decoupling, glitches, current" \
  "  density, temperature, and the macros' internal grids." \
  "" \
  "Rail      Bumps  Load(mW) Load(mA) Drop(mV) Drop(%) Result  Worst pin"]
set report [concat $report $rows]
set handle [open $report_dir/ir_drop.rpt w]
puts $handle [join $report \n]
close $handle
puts [join $report \n]
puts "ir_drop: report in $report_dir/ir_drop.rpt, [expr {[clock seconds] - $started}] s"
if {$failed} {
  puts "ir_drop: FAIL drop above $limit_pct %"
  exit 1
}
puts "ir_drop: PASS"
exit 0
