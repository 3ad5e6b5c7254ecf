# Afton-TBU ECO 1 on the released routed block

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(TBU_HOME)/eco/cones.tcl
source $::env(TBU_HOME)/eco/place.tcl
source $::env(TBU_HOME)/eco/scan.tcl
set start_time [clock seconds]
set eco_home $::env(ECO1_HOME)

# Check that the patch leaves the constraints alone
# The released SDC was written from constraints/tbu.sdc on this tree, so it
# serves the ECO only while the copy's file is the same.
set stream [open $::env(TBU_HOME)/constraints/tbu.sdc]
set release_constraints [read $stream]
close $stream
set stream [open $::env(ECO1_SDC)]
set patched_constraints [read $stream]
close $stream
if { $release_constraints != $patched_constraints } {
  error "eco1: the patch changes constraints/tbu.sdc, so the released SDC no longer applies"
}

# Read the released routed block
load_design ../eco/6_final.odb ../eco/6_final.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set_propagated_clock [all_clocks]
set release_cells [dict create]
foreach inst [$block getInsts] {
  dict set release_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
puts "eco1: released block has [dict size $release_cells] cells and [llength [$block getNets]] nets"
set released_spans [empty_row_spans]
puts "eco1: released block has [llength $released_spans] empty row spans"

# Start the incremental router before the first edit
global_route -start_incremental

# Read both syntheses and compare their endpoints
read_netlist release $eco_home/netlist_release.txt
read_netlist patched $eco_home/netlist_patched.txt
set release_endpoints [endpoints release]
set patched_endpoints [endpoints patched]
set changed {}
dict for {key number} $patched_endpoints {
  if { ![dict exists $release_endpoints $key] || [dict get $release_endpoints $key] != $number } {
    lappend changed $key
  }
}
set dropped {}
dict for {key number} $release_endpoints {
  if { ![dict exists $patched_endpoints $key] } {
    lappend dropped $key
  }
}
puts "eco1: [dict size $patched_endpoints] endpoints, [llength $changed] new or changed, [llength $dropped] dropped"
foreach key [lsort $changed] {
  puts "eco1: changed endpoint $key"
}
if { [llength $dropped] > 0 } {
  foreach key [lsort $dropped] {
    puts "eco1: dropped endpoint $key"
  }
  error "eco1: the patched synthesis drops [llength $dropped] endpoints, which the ECO cannot remove"
}

# Index the released gates by structure and the routed flops by register
foreach net [lsort [array names release_driver]] {
  lassign $release_driver($net) inst pin
  if { $inst != "port" && [cell_kind $release_master($inst)] == "logic" } {
    lappend release_by_structure([net_structure release $net]) $net
  }
}
foreach inst [$block getInsts] {
  if { [cell_kind [[$inst getMaster] getName]] == "flop" } {
    set block_register([register_name [$inst getName]]) $inst
  }
}
set synchronizer_prefixes {}
foreach inst [array names patched_master] {
  if { [regexp {^(.*\.)first_stage\M} $inst -> prefix] } {
    lappend synchronizer_prefixes $prefix
  }
}
set synchronizer_prefixes [lsort -unique $synchronizer_prefixes]
set patched_gates [dict create]
foreach inst [array names patched_master] {
  if { [cell_kind $patched_master($inst)] == "gate" } {
    dict set patched_gates [gate_key patched $inst] $inst
  }
}

# Copy the cones of the changed endpoints
set added_cells {}
set new_flops {}
set sweep_nets {}
set changed_nets [dict create]
set reused_gates 0
set gate_count 0
set net_count 0
set rewired 0
set clock_moves {}
foreach key [lsort $changed] {
  switch [lindex $key 0] {
    register {
      lassign $key kind register pin
      set inst $patched_register($register)
      set flop [block_flop $inst]
      if { ![dict exists $release_cells [$flop getName]] } {
        continue
      }
      if { $pin == "CLK" } {
        lappend clock_moves [list $flop $inst]
        continue
      }
      incr rewired [rewire [$flop findITerm $pin] [copy_net [pin_net patched $inst $pin]]]
    }
    gate {
      lassign $key kind gate pin
      if { $pin != "ENA" } {
        error "eco1: clock gate $gate changes its $pin, which the ECO does not do"
      }
      set inst [dict get $patched_gates $gate]
      incr rewired [rewire [[block_gate $gate] findITerm ENA] [copy_net [pin_net patched $inst ENA]]]
    }
    macro {
      lassign $key kind inst pin
      incr rewired [rewire [[$block findInst $inst] findITerm $pin] [copy_net [pin_net patched $inst $pin]]]
    }
    port {
      lassign $key kind port
      # The port's own output buffer stays, and its input takes the new logic.
      set net [[$block findBTerm $port] getNet]
      set driver [$net getFirstOutput]
      if { $driver == "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]] } {
        error "eco1: output $port has no buffer of its own"
      }
      set input [[$driver getInst] findITerm A]
      incr rewired [rewire $input [copy_net [lindex $patched_ports($port) 1]]]
    }
  }
}
puts "eco1: [llength $added_cells] cells added, [llength $new_flops] of them flops, $reused_gates released gates reused,\
  $rewired endpoints rewired"

# Remove the clock buffers that drive nothing
# Four leaf buffers of u_flush have had no load since the tree stage.
set removed_buffers {}
set removed_buffer_sites {}
foreach inst [$block getInsts] {
  if { ![string match clkbuf* [$inst getName]] } {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if { $output != "NULL" && ([llength [signal_loads $output]] > 0 || [llength [$output getBTerms]] > 0) } {
    continue
  }
  set input [[$inst findITerm A] getNet]
  lappend removed_buffers [$inst getName]
  set box [$inst getBBox]
  lappend removed_buffer_sites [list [$inst getName] [[$inst getMaster] getName] \
    [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$inst getOrient]]
  puts "eco1: clock buffer [$inst getName] drives nothing and is removed"
  odb::dbInst_destroy $inst
  if { $output != "NULL" } {
    odb::dbNet_destroy $output
  }
  mark_changed $input
}

# Sweep the gates left without loads
set swept [sweep]
foreach entry $swept {
  puts "eco1: swept [lindex $entry 0] ([lindex $entry 1])"
}
puts "eco1: [llength $swept] gates without loads swept"

# List the removed cells for the frozen check
set stream [open $::env(REPORTS_DIR)/eco1_removed.txt w]
foreach name $removed_buffers {
  puts $stream "$name clock buffer without loads"
}
foreach entry $swept {
  puts $stream "[lindex $entry 0] swept"
}
close $stream

# Place the new cells beside the cells they connect to
set targets [place_targets $added_cells]

# Hang the new flops on clock leaves
set leaves [clock_leaves]
foreach entry $new_flops {
  lassign $entry flop inst stage
  set leaf [choose_leaf $flop $inst $leaves $targets]
  rewire [$flop findITerm CLK] [$block findNet $leaf]
  puts "eco1: [$flop getName] on clock leaf $leaf"
}
foreach entry $clock_moves {
  lassign $entry flop inst
  set leaf [choose_leaf $flop $inst $leaves $targets]
  rewire [$flop findITerm CLK] [$block findNet $leaf]
  puts "eco1: [$flop getName] moved to clock leaf $leaf"
}

# Stitch the new scan flops into their chains
stitch_new_flops $new_flops $leaves $targets
write_chain_report

# Legalize the new cells in freed sites
legalize_new_cells $added_cells $targets
set swept_fill [fill_swept_sites [concat $swept $removed_buffer_sites]]
check_empty_spans $released_spans "placed block"
source $::env(TBU_HOME)/flow/supply_connect.tcl
orfs_write_db $::env(RESULTS_DIR)/5_7_eco1_placed.odb

# Route the changed nets
source $::env(TBU_HOME)/eco/route.tcl
