# Afton-TBU results of global placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Check the constraints on the scan netlist
source $::env(TBU_HOME)/flow/check_setup.tcl
if { $setup_findings > 0 } {
  error "place report: check_setup findings, listed above"
}

# Count the cells
set counts [dict create cells 0 flops 0 clock_gates 0 ties 0 taps 0 macros 0 SL 0 L 0 R 0]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr { double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }]
  if { [$master isBlock] } {
    dict incr counts macros
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  set cell_area [expr { $cell_area + $area }]
  if { [string match TAPCELL* $name] } {
    dict incr counts taps
    continue
  }
  dict incr counts cells
  if { [regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt] } {
    dict incr counts $vt
  }
  if { [regexp {^(DFF|SDF)} $name] } {
    dict incr counts flops
  } elseif { [string match ICG* $name] } {
    dict incr counts clock_gates
  } elseif { [string match *_scan_tie* [$inst getName]] } {
    dict incr counts ties
  }
}
set core [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] / ($dbu * $dbu) }]

# Measure the slow corner
set wns [sta::worst_slack -scene slow -max]
set tns [sta::total_negative_slack -scene slow -max]

set summary [list \
  "placed cells        [dict get $counts cells] (of which [dict get $counts ties] scan tie cells), [dict get $counts taps] taps, [dict get $counts macros] macros" \
  "flops               [dict get $counts flops]" \
  "clock gates         [dict get $counts clock_gates]" \
  "cells by Vt         SLVT [dict get $counts SL], LVT [dict get $counts L], RVT [dict get $counts R]" \
  [format "SLVT share          %.1f %%" [expr { 100.0 * [dict get $counts SL] / [dict get $counts cells] }]] \
  [format "cell area           %.1f um2 with taps" $cell_area] \
  [format "utilization         %.1f %%" [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]] \
  [format "slow setup WNS      %.1f ps" $wns] \
  [format "slow setup TNS      %.1f ps" $tns]]
set report [open $::env(REPORTS_DIR)/3_3_place_gp_summary.rpt w]
foreach line $summary {
  puts "place report: $line"
  puts $report $line
}
close $report

# Report the worst paths at the slow corner
set paths $::env(REPORTS_DIR)/3_3_place_gp_paths.rpt
report_checks -path_delay max -scenes slow -group_path_count 100 -format end > $paths
report_checks -path_delay max -scenes slow -group_path_count 10 \
  -fields {slew capacitance fanout} -digits 1 >> $paths
puts "place report: worst paths in $paths"
