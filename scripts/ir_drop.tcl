# Static IR drop at peak load

set_thread_count 4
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
# The standard-cell estimate is the middle of the expected 30 to 40 mW.
set load_factor 1.25
set supply_volts 0.7
set cell_mw [setting IR_CELL_MW 35.0]
set database [setting IR_DB [file join $root build/flow/results/asap7/tbu/base/3_place.odb]]
set report_dir [file normalize [setting IR_REPORT_DIR [file join $root build/pdn/ir]]]
set activity [setting IR_ACTIVITY ""]
file mkdir $report_dir

# Read the design
if {![file exists $database]} {
  fail "no database $database"
}
puts "ir_drop: reading $database"
read_db $database
set block [ord::get_db_block]
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  fail "$unplaced instance(s) are not placed, so their current has no place"
}
set platform $::env(FLOW_HOME)/platforms/asap7
foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_TT_nldm_2*.lib*]] {
  read_liberty $file
}
foreach macro [dict keys $macro_mw] {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Set wire resistance
# The platform gives M8 and M9 no resistance, so they take the extraction
# rules' values here.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Set activity
set sdc [setting IR_SDC [file join $root constraints tbu.sdc]]
if {[file exists $sdc]} {
  read_sdc $sdc
} elseif {$activity != ""} {
  fail "activity needs the clocks, and there is no SDC at $sdc"
} else {
  create_clock -name estimate -period 909
}
if {[setting IR_SPEF ""] != ""} {
  read_spef $::env(IR_SPEF)
} else {
  estimate_parasitics -placement
}
if {$activity != ""} {
  set scope [setting IR_SCOPE tbu_tb/dut]
  puts "ir_drop: activity from $activity, scope $scope"
  if {[string match "*.saif" $activity]} {
    read_saif -scope $scope $activity
  } else {
    read_vcd -scope $scope $activity
  }
  set cell_model "activity of $activity"
} else {
  set_power_activity -global -activity 0.1 -duty 0.5
  set cell_model "ESTIMATE: internal and leakage power at default activity 0.1, split by instance and scaled to $cell_mw mW"
}

# Sum standard-cell power
# Without activity the split leaves out switching power, because before the
# clock tree and repair the timer puts a whole net's switching power on its
# driver. The total is scaled to the estimate in either case.
set scene [sta::cmd_scene]
set cell_total 0.0
set cell_power [dict create]
foreach inst [get_cells *] {
  set db_inst [sta::sta_to_db_inst $inst]
  if {[[$db_inst getMaster] isBlock]} {
    continue
  }
  lassign [sta::instance_power $inst $scene] internal switching leakage total
  set watts [expr {$activity == "" ? $internal + $leakage : $total}]
  dict set cell_power [$db_inst getName] $watts
  set cell_total [expr {$cell_total + $watts}]
}
if {$cell_total <= 0.0} {
  fail "standard cells draw no power"
}
set cell_scale [expr {$activity == "" ? $cell_mw * 1e-3 / $cell_total : 1.0}]
puts [format "ir_drop: standard cells %.2f mW, scaled by %.3f" [expr {$cell_total * 1e3}] $cell_scale]

# Clear the timer's activity
# analyze_power_grid adds the timer's own power of each instance to the power
# given with set_pdnsim_inst_power, so the clocks are deleted and the activity
# set to zero, and each instance is then given its load less what remains.
foreach clock [all_clocks] {
  delete_clock $clock
}
create_clock -name idle -period 909
set_power_activity -global -activity 0.0 -duty 0.5
set residual [dict create]
foreach inst [get_cells *] {
  dict set residual [[sta::sta_to_db_inst $inst] getName] [lindex [sta::instance_power $inst $scene] 3]
}

# Load every instance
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
    set watts [expr {[dict get $macro_mw [$master getName]] * 1e-3}]
    incr macro_count
  } elseif {[dict exists $cell_power $name]} {
    set watts [expr {[dict get $cell_power $name] * $cell_scale}]
  } else {
    incr missing
    continue
  }
  set watts [expr {$watts * $load_factor}]
  set timer_watts [expr {[dict exists $residual $name] ? [dict get $residual $name] : 0.0}]
  if {$watts > $timer_watts} {
    set_pdnsim_inst_power -inst $name -power [expr {$watts - $timer_watts}]
  } elseif {$watts < $timer_watts} {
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
  fail "$short instance(s) leak more than their load"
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
  "  Macros: $macro_count, each at its figure in the limits ($macro_text)." \
  "  Standard cells: $cell_model." \
  "  Every figure is then multiplied by $load_factor." \
  "  Bumps are ideal sources at the rail's voltage on the M9 pins under each footprint." \
  "Not modelled: package and bump resistance, dynamic drop and decoupling, current density," \
  "  temperature, and the macros' internal grids." \
  "" \
  "Rail      Bumps  Load(mW) Load(mA) Drop(mV) Drop(%) Result  Worst pin"]
set report [concat $report $rows]
set handle [open $report_dir/ir_drop.rpt w]
puts $handle [join $report \n]
close $handle
puts [join $report \n]
puts "ir_drop: report in $report_dir/ir_drop.rpt"
if {$failed} {
  puts "ir_drop: FAIL drop above $limit_pct %"
  exit 1
}
puts "ir_drop: PASS"
exit 0
