# Afton-TBU scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan ports
set chain_count 0
while { [$block findBTerm "scan_in\[$chain_count\]"] != "NULL" } {
  incr chain_count
}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  if { [$block findBTerm "scan_out\[$chain\]"] == "NULL" } {
    error "scan stitch: scan_in\[$chain\] has no scan_out\[$chain\]"
  }
}
if { $chain_count == 0 } {
  error "scan stitch: no scan_in port"
}
set scan_enable [[$block findBTerm scan_en] getNet]
if { $scan_enable == "NULL" } {
  error "scan stitch: port scan_en has no net"
}

# Trace each scan flop to its clock port, root gate and domain
# The trace passes clock gates and buffers only. An inverter would turn the
# flop into a falling-edge stage, which the chains do not allow. The root
# gate names the flop's branch of the clock tree. Branches differ in
# insertion delay, so a chain that stays on one branch needs no hold
# buffers for skew.
set groups [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![string match SDF* $master_name] } {
    continue
  }
  if { ![string match SDFH* $master_name] } {
    error "scan stitch: [$inst getName] is $master_name, but every chain runs on rising edges"
  }
  if { ![$inst isPlaced] } {
    error "scan stitch: [$inst getName] is not placed"
  }
  set net [[$inst findITerm CLK] getNet]
  set clock ""
  set branch ungated
  while { $clock == "" } {
    if { $net == "NULL" } {
      error "scan stitch: the clock of [$inst getName] is not connected"
    }
    set ports [$net getBTerms]
    if { [llength $ports] > 0 } {
      set clock [[lindex $ports 0] getName]
      break
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      error "scan stitch: clock net [$net getName] of [$inst getName] has no driver"
    }
    set driver_inst [$driver getInst]
    set driver_master [[$driver_inst getMaster] getName]
    if { [string match ICG* $driver_master] } {
      if { [regexp {^u_gate_([a-z]+[0-9]*)[/.]u_cell$} [$driver_inst getName] -> gate] } {
        set branch $gate
      }
      set net [[$driver_inst findITerm CLK] getNet]
    } elseif { [string match BUF* $driver_master] } {
      set net [[$driver_inst findITerm A] getNet]
    } else {
      error "scan stitch: the clock of [$inst getName] passes $driver_master\
        [$driver_inst getName], which the trace does not accept"
    }
  }
  if { $clock ni {gclk hclk} } {
    error "scan stitch: [$inst getName] is clocked from port $clock"
  }
  set domain VDD
  if { [regexp {^u_msaa[/.]} [$inst getName]] } {
    set domain VDD_MSAA
  }
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  if { $clock == "hclk" } {
    set branch hclk
  }
  dict lappend groups "$clock $domain $branch" [list $inst $x $y]
}
if { [dict size $groups] == 0 } {
  error "scan stitch: no scan flop found"
}

# Share the chains out between the groups
# A group is one clock, one power domain and one branch of the tree. Each
# group gets one chain, and each further chain goes to the group with
# the longest chains, which keeps the longest chain as short as it can be.
set shares [dict create]
foreach group [dict keys $groups] {
  dict set shares $group 1
}
if { [dict size $shares] > $chain_count } {
  error "scan stitch: [dict size $shares] clock, branch and power groups need more than $chain_count chains"
}
for { set spare [expr { $chain_count - [dict size $shares] }] } { $spare > 0 } { incr spare -1 } {
  set longest ""
  set longest_length 0
  dict for {group flops} $groups {
    set share [dict get $shares $group]
    set length [expr { ([llength $flops] + $share - 1) / $share }]
    if { $length > $longest_length } {
      set longest $group
      set longest_length $length
    }
  }
  dict incr shares $longest
}
dict for {group share} $shares {
  if { [llength [dict get $groups $group]] < $share } {
    error "scan stitch: group $group has fewer flops than its $share chains"
  }
}

# Cut a group into compact parts of equal size
# Each cut halves the longer side of the bounding box, and the share of
# flops on each side follows the share of chains.
proc scan_stitch_split { flops count } {
  if { $count == 1 } {
    return [list $flops]
  }
  set xs [lmap flop $flops { lindex $flop 1 }]
  set ys [lmap flop $flops { lindex $flop 2 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set axis [expr { $width >= $height ? 1 : 2 }]
  set sorted [lsort -integer -index $axis $flops]
  set lower_count [expr { $count / 2 }]
  set lower_size [expr { ([llength $flops] * $lower_count + $count / 2) / $count }]
  return [concat \
    [scan_stitch_split [lrange $sorted 0 [expr { $lower_size - 1 }]] $lower_count] \
    [scan_stitch_split [lrange $sorted $lower_size end] [expr { $count - $lower_count }]]]
}

# Order each part as a serpentine
# Strips run along the longer side. A square as wide as a strip holds about
# three flops, which keeps the links short.
set chains {}
foreach group [lsort [dict keys $groups]] {
  set parts {}
  foreach part [scan_stitch_split [dict get $groups $group] [dict get $shares $group]] {
    set xs [lmap flop $part { lindex $flop 1 }]
    set ys [lmap flop $part { lindex $flop 2 }]
    set x0 [tcl::mathfunc::min {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set width [expr { max([tcl::mathfunc::max {*}$xs] - $x0, 1) }]
    set height [expr { max([tcl::mathfunc::max {*}$ys] - $y0, 1) }]
    if { $height >= $width } {
      set across 1
      set along 2
      set span $width
      set start $x0
    } else {
      set across 2
      set along 1
      set span $height
      set start $y0
    }
    set strip_width [expr { sqrt(3.0 * $width * $height / [llength $part]) }]
    set strip_count [expr { max(1, round($span / $strip_width)) }]
    set strip_width [expr { double($span + 1) / $strip_count }]
    set keyed {}
    foreach flop $part {
      set strip [expr { int(([lindex $flop $across] - $start) / $strip_width) }]
      set position [lindex $flop $along]
      if { $strip % 2 } {
        set position [expr { -$position }]
      }
      lappend keyed [list $strip $position [lindex $flop 0] [lindex $flop 1]]
    }
    set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
    lappend parts [list [lindex $ordered 0 3] [lmap entry $ordered { lindex $entry 2 }]]
  }

  # Number the chains of a group from west to east
  foreach part [lsort -integer -index 0 $parts] {
    lappend chains [list $group [lindex $part 1]]
  }
}

# Drop a net whose only remaining pin is a tie cell
proc scan_stitch_drop_tie { net } {
  if { $net == "NULL" || [llength [$net getBTerms]] > 0 } {
    return 0
  }
  set pins [$net getITerms]
  if { [llength $pins] != 1 } {
    return 0
  }
  set tie [[lindex $pins 0] getInst]
  if { ![string match TIE* [[$tie getMaster] getName]] } {
    return 0
  }
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $net
  return 1
}

# Find the clamp enable of the domain outputs
# The chains of u_msaa leave the domain through a clamp of their own, like
# every other output of the domain, so that a powered-down domain cannot
# drive an unknown onto scan_out.
set clamp_open ""
foreach inst [$block getInsts] {
  if { ![string match AND2* [[$inst getMaster] getName]] || [regexp {^u_msaa[/.]} [$inst getName]] } {
    continue
  }
  set data [[$inst findITerm A] getNet]
  if { $data == "NULL" } {
    continue
  }
  set driver [$data getFirstOutput]
  if { $driver == "NULL" || ![regexp {^u_msaa[/.]} [[$driver getInst] getName]] } {
    continue
  }
  dict incr clamp_open [[[$inst findITerm B] getNet] getName]
}
set clamp_net_name ""
set clamp_count 0
dict for {name count} $clamp_open {
  if { $count > $clamp_count } {
    set clamp_net_name $name
    set clamp_count $count
  }
}
puts "scan stitch: clamp enable $clamp_net_name on $clamp_count domain outputs"

# Stitch every chain
# SI takes the previous flop's QN, so every stage inverts. The last QN
# reaches scan_out through a buffer, or a clamp for the domain's chains.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set clamp_master [$db findMaster AND2x2_ASAP7_75t_R]
set ties_removed 0
set report {}
set order {}
for { set chain 0 } { $chain < [llength $chains] } { incr chain } {
  lassign [lindex $chains $chain] group flops
  lassign $group clock domain branch
  set link [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if { $link == "NULL" } {
    set link [odb::dbNet_create $block "scan_in\[$chain\]"]
    [$block findBTerm "scan_in\[$chain\]"] connect $link
  }
  set index 0
  foreach inst $flops {
    set scan_input [$inst findITerm SI]
    set old [$scan_input getNet]
    $scan_input disconnect
    incr ties_removed [scan_stitch_drop_tie $old]
    $scan_input connect $link
    set output [$inst findITerm QN]
    set link [$output getNet]
    if { $link == "NULL" } {
      set link [odb::dbNet_create $block "scan_link${chain}_$index"]
      $output connect $link
    }
    lappend order "$chain $index [$inst getName]"
    incr index
  }

  # Drive scan_out from the last flop
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  if { $port_net == "NULL" } {
    set port_net [odb::dbNet_create $block "scan_out\[$chain\]"]
    $port connect $port_net
  }
  foreach pin [$port_net getITerms] {
    set old_driver [$pin getInst]
    set old_master [[$old_driver getMaster] getName]
    if { [string match BUF* $old_master] } {
      set constant [[$old_driver findITerm A] getNet]
      set constant_driver [expr { $constant == "NULL" ? "NULL" : [$constant getFirstOutput] }]
      if { $constant_driver != "NULL"
           && [string match TIE* [[[$constant_driver getInst] getMaster] getName]] } {
        odb::dbInst_destroy $old_driver
        incr ties_removed [scan_stitch_drop_tie $constant]
        continue
      }
    } elseif { [string match TIE* $old_master] } {
      odb::dbInst_destroy $old_driver
      incr ties_removed
      continue
    }
    error "scan stitch: scan_out\[$chain\] is driven by [$old_driver getName], not by a constant"
  }
  set last [lindex $flops end]
  set box [$last getBBox]
  if { $domain == "VDD_MSAA" } {
    if { $clamp_net_name == "" } {
      error "scan stitch: no clamp of u_msaa found for chain $chain"
    }
    set driver [odb::dbInst_create $block $clamp_master "scan_out_clamp$chain"]
    [$driver findITerm A] connect $link
    [$driver findITerm B] connect [$block findNet $clamp_net_name]
    [$driver findITerm Y] connect $port_net
  } else {
    set driver [odb::dbInst_create $block $buffer_master "scan_out_buffer$chain"]
    [$driver findITerm A] connect $link
    [$driver findITerm Y] connect $port_net
  }
  $driver setLocation [$box xMin] [$box yMin]
  $driver setPlacementStatus PLACED

  set length [llength $flops]
  set polarity [expr { $length % 2 ? "inverted" : "true" }]
  lappend report [format "%-6d %-6s %-9s %-8s %7d  %-9s %s  %s" $chain $clock $domain $branch $length $polarity \
    [[lindex $flops 0] getName] [$last getName]]
}

# Open the synthesized clock gates in shift
# Synthesis ties their SE low, so they would hold their registers still
# while the chains shift.
set gates_opened 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set test_enable [$inst findITerm SE]
  set old [$test_enable getNet]
  if { $old == $scan_enable } {
    continue
  }
  set driver [expr { $old == "NULL" ? "NULL" : [$old getFirstOutput] }]
  if { $driver == "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]] } {
    error "scan stitch: SE of clock gate [$inst getName] is neither tied low nor scan_en"
  }
  $test_enable disconnect
  incr ties_removed [scan_stitch_drop_tie $old]
  $test_enable connect $scan_enable
  incr gates_opened
}

# Write the chain report
set report_file $::env(REPORTS_DIR)/scan_chains.rpt
set stream [open $report_file w]
puts $stream [format "%-6s %-6s %-9s %-8s %7s  %-9s %s  %s" chain clock domain branch length scan_out first_flop last_flop]
puts $stream [join $report \n]
close $stream
set stream [open $::env(REPORTS_DIR)/scan_order.txt w]
puts $stream [join $order \n]
close $stream

# Print the summary
dict for {group flops} $groups {
  set share [dict get $shares $group]
  puts "scan stitch: $group: [llength $flops] flops in $share chains"
}
puts "scan stitch: $gates_opened clock gates opened by scan_en, $ties_removed tie cells removed"
foreach line $report {
  puts "scan stitch: $line"
}
puts "scan stitch: chain report in $report_file"
