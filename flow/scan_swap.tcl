# Afton-TBU scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable and the tie cell
set scan_enable [[$block findBTerm scan_en] getNet]
if { $scan_enable == "NULL" } {
  error "scan swap: port scan_en has no net"
}
lassign $::env(TIELO_CELL_AND_PORT) tie_name tie_port
set tie_master [$db findMaster $tie_name]

# Find the crossing synchronizers
# Each tbu_sync instance holds two registers, first_stage and second_stage.
# Synthesis names the second stage after the wrapper's output port, so every
# flop under the instance of a first stage is taken as a stage.
set synchronizers {}
foreach inst [$block getInsts] {
  if { [regexp {^(.*\.)first_stage\M} [$inst getName] -> prefix] } {
    lappend synchronizers $prefix
  }
}
set synchronizers [lsort -unique $synchronizers]

# Collect the flops
# Synchronizer stages stay plain flops so that no chain starts or ends on a
# first stage. The reset synchronizer uses DFFASRHQNx1, which is no DFFHQN.
set flops {}
set synchronizer_stages {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFF([HL])Q(N?)x(\d+)_ASAP7_75t_(\w+)$} $master_name -> edge inverted drive vt] } {
    continue
  }
  if { $inverted == "" } {
    error "scan swap: [$inst getName] is $master_name, which has Q and no scan twin;\
      DFFHQx4 and DFFLQx4 must be in DONT_USE_CELLS"
  }
  set stage 0
  foreach prefix $synchronizers {
    if { [string first $prefix [$inst getName]] == 0 } {
      set stage 1
      break
    }
  }
  if { $stage } {
    lappend synchronizer_stages $inst
    continue
  }
  lappend flops [list $inst SDF${edge}x${drive}_ASAP7_75t_$vt]
}
puts "scan swap: [llength $flops] flops to swap, [llength $synchronizer_stages] stages of\
  [llength $synchronizers] synchronizers kept"
if { [llength $synchronizers] == 0 } {
  error "scan swap: no synchronizer found, so the exclusion no longer matches"
}

# Swap each flop for its scan twin
# SDFH and DFFHQN both drive QN from the captured D, so D, CLK and QN keep
# their nets. A new instance replaces the old one because the masters have
# different pins.
set ties [dict create]
foreach flop $flops {
  lassign $flop inst scan_name
  set name [$inst getName]
  set group [$inst getGroup]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster $scan_name] $name]
  if { $group != "NULL" } {
    $group addInst $scan_inst
  }
  dict for {pin net} $nets {
    if { $net != "NULL" } {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable

  # Tie SI low, one tie cell for every 16 bits of a register
  regsub {\$_[A-Z0-9_]+_$} $name "" register
  set bit 0
  regexp {^(.*?)\\?\[([0-9]+)\\?\]$} $register -> register bit
  set tie_name "${register}_scan_tie[expr { $bit / 16 }]"
  if { ![dict exists $ties $tie_name] } {
    set tie_inst [odb::dbInst_create $block $tie_master $tie_name]
    if { $group != "NULL" } {
      $group addInst $tie_inst
    }
    set tie_net [odb::dbNet_create $block $tie_name]
    [$tie_inst findITerm $tie_port] connect $tie_net
    dict set ties $tie_name $tie_net
  }
  [$scan_inst findITerm SI] connect [dict get $ties $tie_name]
}
puts "scan swap: [llength $flops] flops swapped, [dict size $ties] tie cells for SI"
