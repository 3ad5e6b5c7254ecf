# ECO 1 scan stitching

# Read the released chains
# The order comes from the tree stage's restitch, and each link is checked
# against the routed block, hold buffers on the scan path included.
proc scan_driver { flop } {
  set net [[$flop findITerm SI] getNet]
  while { $net != "NULL" } {
    if { [llength [$net getBTerms]] > 0 } {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match SDF* $master] } {
      return [$inst getName]
    }
    if { ![regexp {^(BUF|HB)} $master] } {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc read_chains {} {
  set reports [file normalize $::env(REPORTS_DIR)/../base]
  set ::chain_order [dict create]
  set stream [open $reports/scan_order_by_leaf.txt]
  while { [gets $stream line] >= 0 } {
    if { ![regexp {^(\d+) (\d+) (\S+)$} $line -> chain index name] } {
      error "eco1: unparsed line in scan_order_by_leaf.txt: $line"
    }
    dict lappend ::chain_order $chain $name
  }
  close $stream
  set stream [open $reports/scan_chains.rpt]
  set ::chain_heading [gets $stream]
  set ::chain_rows [dict create]
  while { [gets $stream line] >= 0 } {
    set fields [regexp -all -inline {\S+} $line]
    if { [llength $fields] != 8 } {
      error "eco1: unparsed line in scan_chains.rpt: $line"
    }
    dict set ::chain_rows [lindex $fields 0] $fields
  }
  close $stream
  dict for {chain names} $::chain_order {
    set previous "scan_in\[$chain\]"
    foreach name $names {
      set flop [$::block findInst $name]
      if { $flop == "NULL" } {
        error "eco1: flop $name of chain $chain is not in the routed block"
      }
      if { [scan_driver $flop] != $previous } {
        error "eco1: chain $chain reaches $name from [scan_driver $flop], not from $previous"
      }
      set previous $name
    }
    if { [llength $names] != [lindex [dict get $::chain_rows $chain] 4] } {
      error "eco1: chain $chain has [llength $names] flops in its order and\
        [lindex [dict get $::chain_rows $chain] 4] in its report"
    }
  }
  puts "eco1: [dict size $::chain_order] scan chains read and checked against the routed block"
}

# Insert each new scan flop into a chain of its clock, branch and domain
# A new flop goes just ahead of the nearest chain flop on its own leaf, so
# that both links see no skew. The flop that it precedes is never a chain's
# first, so the scan ports keep their registers.
proc stitch_new_flops { new_flops leaves targets } {
  read_chains
  foreach entry $new_flops {
    lassign $entry flop inst stage
    if { $stage } {
      continue
    }
    set leaf [[[$flop findITerm CLK] getNet] getName]
    lassign [lindex [dict get $leaves $leaf] 0] clock gates
    set branch ungated
    foreach gate $gates {
      if { [regexp {^u_gate_(merge|flush|msaa)[/.]u_cell$} $gate -> name] } {
        set branch $name
      }
    }
    if { $clock == "hclk" } {
      set branch hclk
    }
    set domain [expr { [regexp {^u_msaa[/.]} [$flop getName]] ? "VDD_MSAA" : "VDD" }]
    lassign [cell_center $flop] x y
    set best ""
    set best_rank ""
    dict for {chain row} $::chain_rows {
      if { [lrange $row 1 3] != [list $clock $domain $branch] } {
        continue
      }
      set names [dict get $::chain_order $chain]
      for { set index 1 } { $index < [llength $names] } { incr index } {
        set other [$::block findInst [lindex $names $index]]
        lassign [cell_center $other] other_x other_y
        set same [expr { [[$other findITerm CLK] getNet] == [[$flop findITerm CLK] getNet] ? 0 : 1 }]
        set rank [list $same [expr { abs($other_x - $x) + abs($other_y - $y) }]]
        if { $best == "" || [lindex $rank 0] < [lindex $best_rank 0]
          || ([lindex $rank 0] == [lindex $best_rank 0] && [lindex $rank 1] < [lindex $best_rank 1]) } {
          set best [list $chain $index]
          set best_rank $rank
        }
      }
    }
    if { $best == "" } {
      error "eco1: no scan chain on $clock, branch $branch, domain $domain for [$flop getName]"
    }
    lassign $best chain index
    set names [dict get $::chain_order $chain]
    set next [$::block findInst [lindex $names $index]]

    # Take the next flop's place on the scan path
    set link [[$next findITerm SI] getNet]
    rewire [$next findITerm SI] [output_net $flop QN]
    [$flop findITerm SI] connect $link
    [$flop findITerm SE] connect [[$next findITerm SE] getNet]
    mark_changed $link
    mark_changed [[$next findITerm SE] getNet]
    dict set ::chain_order $chain [linsert $names $index [$flop getName]]
    set row [dict get $::chain_rows $chain]
    set length [expr { [lindex $row 4] + 1 }]
    lset row 4 $length
    lset row 5 [expr { $length % 2 ? "inverted" : "true" }]
    dict set ::chain_rows $chain $row
    puts "eco1: [$flop getName] stitched into chain $chain ahead of [$next getName]\
      ([expr { [lindex $best_rank 0] ? {another leaf} : {same leaf} }])"
  }
}

# Write the chain report of release 1.1
proc write_chain_report {} {
  set stream [open $::env(REPORTS_DIR)/scan_chains.rpt w]
  puts $stream $::chain_heading
  dict for {chain row} $::chain_rows {
    puts $stream [format "%-6s %-6s %-9s %-8s %7s  %-9s %s  %s" {*}$row]
  }
  close $stream
  set stream [open $::env(REPORTS_DIR)/scan_order.txt w]
  dict for {chain names} $::chain_order {
    set index 0
    foreach name $names {
      puts $stream "$chain $index $name"
      incr index
    }
  }
  close $stream
  puts "eco1: chain report written to $::env(REPORTS_DIR)/scan_chains.rpt"
}
