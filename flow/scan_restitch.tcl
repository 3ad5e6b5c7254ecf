# Afton-TBU scan chain order by clock leaf

# Each chain keeps the flops that flow/scan_stitch.tcl gave it, on one clock,
# one domain and one branch of the tree. Within a chain the flops are now
# ordered by the net of their clock pin, so that every link between two flops
# of one leaf sees almost no skew, and the chain crosses between leaves only
# at the ends of their segments. Leaves are visited nearest first, and the
# flops of a leaf nearest first. In the first routed block the chains, stitched
# by place alone, took 6,576 hold buffers. The order of the stitch step is
# read from its own report, which is left as it is, so that the tree stage
# can run again on the same placement.

set block [ord::get_db_block]
set order_file $::env(REPORTS_DIR)/scan_order.txt
set report_file $::env(REPORTS_DIR)/scan_chains.rpt
foreach file [list $order_file $report_file] {
  if { ![file readable $file] } {
    error "scan restitch: $file not found"
  }
}

# Read the chains
set chains [dict create]
set stream [open $order_file]
while { [gets $stream line] >= 0 } {
  if { ![regexp {^(\d+) (\d+) (\S+)$} $line -> chain index name] } {
    error "scan restitch: unparsed line in $order_file: $line"
  }
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    error "scan restitch: flop $name of chain $chain not found"
  }
  dict lappend chains $chain $inst
}
close $stream
set stream [open $report_file]
set heading [gets $stream]
set rows [dict create]
while { [gets $stream line] >= 0 } {
  set fields [regexp -all -inline {\S+} $line]
  if { [llength $fields] != 8 } {
    error "scan restitch: unparsed line in $report_file: $line"
  }
  dict set rows [lindex $fields 0] $fields
}
close $stream
if { [dict size $rows] != [dict size $chains] } {
  error "scan restitch: [dict size $rows] chains in $report_file and [dict size $chains] in $order_file"
}

proc restitch_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Order a list of items {name x y} nearest first from a point
proc restitch_nearest { items x y } {
  set ordered {}
  while { [llength $items] > 0 } {
    set best 0
    set best_distance -1
    set index 0
    foreach item $items {
      set distance [expr { abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y) }]
      if { $best_distance < 0 || $distance < $best_distance } {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $items $best]
    lappend ordered $item
    lassign $item name x y
    set items [lreplace $items $best $best]
  }
  return $ordered
}

# Count the inputs on a net
proc restitch_loads { net } {
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    }
  }
  return $loads
}

# Remove a repair buffer left without loads
proc restitch_drop_buffer { block net } {
  set dropped 0
  while { $net != "NULL" && [llength [$net getBTerms]] == 0 } {
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      }
    }
    set driver [$net getFirstOutput]
    if { $loads > 0 || $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      break
    }
    set buffer [$driver getInst]
    set input [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr dropped
    set net $input
  }
  return $dropped
}

set total_segments 0
set dropped 0
set order {}
dict for {chain flops} $chains {
  set first [lindex $flops 0]
  set head [[$first findITerm SI] getNet]
  if { $head == "NULL" } {
    error "scan restitch: the first flop of chain $chain has no scan input net"
  }

  # Group the flops by clock net
  set leaves [dict create]
  foreach inst $flops {
    set clock_net [[$inst findITerm CLK] getNet]
    if { $clock_net == "NULL" } {
      error "scan restitch: [$inst getName] has no clock net"
    }
    lassign [restitch_center $inst] x y
    dict lappend leaves [$clock_net getName] [list $inst $x $y]
  }

  # Visit the leaves nearest first, from the old first flop
  set centers {}
  dict for {leaf members} $leaves {
    set xs [lmap member $members { lindex $member 1 }]
    set ys [lmap member $members { lindex $member 2 }]
    lappend centers [list $leaf [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }] \
      [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]]
  }
  lassign [restitch_center $first] x y
  set visits [restitch_nearest $centers $x $y]

  # End the chain on a full leaf
  # The last flop drives scan_out and is a port register, so it must not be
  # a lone register on a leaf of its own, such as the domain clock enable
  # register beside the root gates, whose clock lies far from the mean. A
  # small last leaf moves to the second place instead.
  set moves 0
  while { [llength $visits] > 2 && $moves < [llength $visits]
          && [llength [dict get $leaves [lindex $visits end 0]]] < 4 } {
    set visits [linsert [lrange $visits 0 end-1] 1 [lindex $visits end]]
    incr moves
  }
  set new_order {}
  foreach center $visits {
    foreach member [restitch_nearest [dict get $leaves [lindex $center 0]] $x $y] {
      lappend new_order [lindex $member 0]
      lassign $member inst x y
    }
  }
  incr total_segments [dict size $leaves]

  # Link the flops in the new order
  set old_nets {}
  foreach inst $flops {
    set scan_input [$inst findITerm SI]
    lappend old_nets [$scan_input getNet]
    $scan_input disconnect
  }
  set link $head
  set index 0
  foreach inst $new_order {
    [$inst findITerm SI] connect $link
    set link [[$inst findITerm QN] getNet]
    if { $link == "NULL" } {
      set link [odb::dbNet_create $block "scan_relink${chain}_$index"]
      [$inst findITerm QN] connect $link
    }
    lappend order "$chain $index [$inst getName]"
    incr index
  }

  # Drive scan_out from the new last flop
  # The walk goes back from the port through the buffers, or the clamp of a
  # chain of u_msaa, that serve the scan path alone. It stops at a net that
  # has other loads too, such as a repair buffer that also feeds logic, so
  # that only the scan path's own input moves to the new last flop.
  set tail_input NULL
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  while { 1 } {
    set driver [expr { $net == "NULL" ? "NULL" : [$net getFirstOutput] }]
    if { $driver == "NULL" } {
      error "scan restitch: scan_out\[$chain\] has no driver"
    }
    if { [restitch_loads $net] > 1 } {
      break
    }
    set driver [$driver getInst]
    set master [[$driver getMaster] getName]
    if { [string match SDF* $master] } {
      break
    }
    if { [string match BUF* $master] } {
      set tail_input [$driver findITerm A]
    } elseif { [string match scan_out_clamp* [$driver getName]] } {
      # The clamp's data input is the one with fewer loads than its enable.
      set tail_input [$driver findITerm A]
      set other [$driver findITerm B]
      if { [restitch_loads [$other getNet]] < [restitch_loads [$tail_input getNet]] } {
        set tail_input $other
      }
    } else {
      error "scan restitch: scan_out\[$chain\] passes $master [$driver getName]"
    }
    set net [$tail_input getNet]
  }
  if { $tail_input == "NULL" } {
    error "scan restitch: scan_out\[$chain\] has no input of its own on the scan path"
  }
  lappend old_nets [$tail_input getNet]
  $tail_input disconnect
  $tail_input connect $link
  foreach net $old_nets {
    incr dropped [restitch_drop_buffer $block $net]
  }

  # Update the chain report row
  set row [dict get $rows $chain]
  lset row 6 [[lindex $new_order 0] getName]
  lset row 7 [[lindex $new_order end] getName]
  dict set rows $chain $row
  puts "scan restitch: chain $chain: [llength $new_order] flops in [dict size $leaves] clock leaf segments"
}

# Write the reports again
set stream [open $report_file w]
puts $stream $heading
dict for {chain row} $rows {
  puts $stream [format "%-6s %-6s %-9s %-8s %7s  %-9s %s  %s" {*}$row]
}
close $stream
set stream [open $::env(REPORTS_DIR)/scan_order_by_leaf.txt w]
puts $stream [join $order \n]
close $stream
puts "scan restitch: [dict size $chains] chains in $total_segments segments, $dropped repair buffers left without loads removed"
