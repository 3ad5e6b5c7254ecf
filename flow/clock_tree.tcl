# Afton-TBU clock tree preparation

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
source $::env(TBU_HOME)/flow/regions.tcl

# Find the regions and the gclk root
set regions [tbu_regions $block]
tbu_report_regions $regions $dbu
set root [$block findBTerm gclk]
if { $root == "NULL" } {
  error "clock tree: port gclk not found"
}
set root_box [[lindex [$root getBPins] 0] getBBox]
set root_x [expr { ([$root_box xMin] + [$root_box xMax]) / 2 }]
set root_y [expr { ([$root_box yMin] + [$root_box yMax]) / 2 }]
set gclk_net [$root getNet]

proc tap_distance { x y region } {
  lassign $region x0 y0 x1 y1 tap_x tap_y
  return [expr { abs($x - $tap_x) + abs($y - $tap_y) }]
}

proc new_instance { block master name x y } {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if { $inst == "NULL" } {
    error "clock tree: cannot make $name of $master"
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_clock_net { block name } {
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

# Sort the loads of gclk
# The RTL's root gates go to the taps that their names give. Every other
# load (ungated registers, the fine gates of ungated banks) goes to the
# nearest tap, under a gate of its own, and a spare flop to its own region's.
set gate_regions [dict create u_gate_merge0 band0 u_gate_merge1 band1 u_gate_merge2 band2 \
  u_gate_merge3 band3 u_gate_flush flush u_gate_writeout writeout u_gate_msaa switched]
set root_gates [dict create]
set ungated [dict create]
foreach iterm [$gclk_net getITerms] {
  if { ![$iterm isInputSignal] } {
    continue
  }
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if { [regexp {^(u_gate_[a-z]+[0-9]*)\.u_cell$} [$inst getName] -> gate] && [dict exists $gate_regions $gate] } {
    dict set root_gates [dict get $gate_regions $gate] $inst
    continue
  }
  if { ![regexp {^(DFF|SDF|ICG|DHL|DLL)} $master] } {
    error "clock tree: gclk reaches [$inst getName] ($master), which is neither a register nor a clock gate"
  }
  if { [regexp {^spare_([a-z0-9]+)_} [$inst getName] -> spare_region] && [dict exists $regions $spare_region] } {
    dict lappend ungated $spare_region $iterm
    continue
  }
  lassign [$inst getLocation] x y
  set best ""
  dict for {name region} $regions {
    if { $name == "switched" } {
      continue
    }
    set distance [tap_distance $x $y $region]
    if { $best == "" || $distance < $best_distance } {
      set best $name
      set best_distance $distance
    }
  }
  dict lappend ungated $best $iterm
}
if { [dict size $root_gates] != [dict size $gate_regions] } {
  error "clock tree: found root gates for [lsort [dict keys $root_gates]] only"
}

# Find the registers below a clock net
proc gate_loads { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    if { [string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] == "CLK" } {
      set found [concat $found [gate_loads [[$inst findITerm GCLK] getNet]]]
    } else {
      lappend found $inst
    }
  }
  return $found
}
# Join the small ungated groups to a larger one
# A group of a few registers gets a tree of one level and comes out far earlier
# than the others, more than two delay cells can take up (run tree1).
proc register_count { loads } {
  set count 0
  foreach iterm $loads {
    set inst [$iterm getInst]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      incr count [llength [gate_loads [[$inst findITerm GCLK] getNet]]]
    } else {
      incr count
    }
  }
  return $count
}
set large [dict create]
dict for {name loads} $ungated {
  if { [register_count $loads] >= 30 } {
    dict set large $name 1
  }
}
dict for {name loads} $ungated {
  if { [dict exists $large $name] || [dict size $large] == 0 } {
    continue
  }
  lassign [dict get $regions $name] x0 y0 x1 y1 tap_x tap_y
  set best ""
  foreach other [dict keys $large] {
    set distance [tap_distance $tap_x $tap_y [dict get $regions $other]]
    if { $best == "" || $distance < $best_distance } {
      set best $other
      set best_distance $distance
    }
  }
  foreach iterm $loads {
    dict lappend ungated $best $iterm
  }
  dict unset ungated $name
  puts "clock tree: [llength $loads] ungated loads of the $name tap join the $best tap"
}

# Move the taps to the registers
# Each tap goes to the centroid of the registers that its gates clock, found
# through the fine gates below them, since a gate's registers spread beyond
# its region's box. The switched region keeps its tap on the always-on side
# of its edge.
foreach name [dict keys $regions] {
  if { $name == "switched" } {
    continue
  }
  set insts {}
  if { [dict exists $root_gates $name] } {
    set insts [gate_loads [[[dict get $root_gates $name] findITerm GCLK] getNet]]
  }
  if { [dict exists $ungated $name] } {
    foreach iterm [dict get $ungated $name] {
      set inst [$iterm getInst]
      if { [string match ICG* [[$inst getMaster] getName]] } {
        set insts [concat $insts [gate_loads [[$inst findITerm GCLK] getNet]]]
      } else {
        lappend insts $inst
      }
    }
  }
  if { [llength $insts] == 0 } {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
  set region [dict get $regions $name]
  lset region 4 [expr { round($sum_x / [llength $insts]) }]
  lset region 5 [expr { round($sum_y / [llength $insts]) }]
  dict set regions $name $region
  puts [format "clock tree: %s tap at the centroid of %d registers, (%.2f, %.2f) um" $name [llength $insts] \
    [expr { [lindex $region 4] / double($dbu) }] [expr { [lindex $region 5] / double($dbu) }]]
}

# Size the root gates
# ICGx1 added 45 to 100 ps at the slow corner where it drove a long first net
# (run tree1), so every root gate takes the same stronger cell.
set gate_master ICGx4_ASAP7_75t_L
dict for {name gate} $root_gates {
  $gate swapMaster [$db findMaster $gate_master]
}

# Move each root gate and its enable register to its tap
# The enable register and the inverter at its output stand beside the gate,
# because their terms have a whole cycle and the gate's enable pin has only
# the early clock of the tap.
dict for {name gate} $root_gates {
  lassign [dict get $regions $name] x0 y0 x1 y1 tap_x tap_y
  $gate setLocation $tap_x $tap_y
  $gate setPlacementStatus PLACED
  set enable_net [[$gate findITerm ENA] getNet]
  set driver [[$enable_net getFirstOutput] getInst]
  set beside [list $driver]
  if { [regexp {^(INV|BUF)} [[$driver getMaster] getName]] } {
    set input [[$driver findITerm A] getNet]
    lappend beside [[$input getFirstOutput] getInst]
  }
  set offset [[$gate getMaster] getWidth]
  foreach inst $beside {
    $inst setLocation [expr { $tap_x + $offset }] $tap_y
    $inst setPlacementStatus PLACED
    set offset [expr { $offset + [[$inst getMaster] getWidth] }]
  }
  puts "clock tree: [$gate getName] at the $name tap, enable from [join [lmap inst $beside { $inst getName }] {, }]"
}

# Head each group of ungated loads with a gate whose enable is tied on
# The gate is the root gates' cell type, so that every register passes one
# gate stage. OpenSTA passes no rising edge through a gate whose enable is a
# constant 1, so the enable stays open through the tree and the repairs, and
# flow/post_global_route.tcl ties it before detailed routing.
set ::tied_gates {}
dict for {name loads} $ungated {
  lassign [dict get $regions $name] x0 y0 x1 y1 tap_x tap_y
  set gate_name clock_tap_$name
  set gate [new_instance $block $gate_master $gate_name $tap_x [expr { $tap_y + $row_height }]]
  set low [new_instance $block TIELOx1_ASAP7_75t_R ${gate_name}_tie_low \
    [expr { $tap_x - 2 * [[$gate getMaster] getWidth] }] [expr { $tap_y + $row_height }]]
  set high [new_instance $block TIEHIx1_ASAP7_75t_R ${gate_name}_tie_high \
    [expr { $tap_x - 2 * [[$gate getMaster] getWidth] }] [expr { $tap_y + 2 * $row_height }]]
  set low_net [odb::dbNet_create $block ${gate_name}_test_enable]
  [$low findITerm L] connect $low_net
  [$gate findITerm SE] connect $low_net
  set high_net [odb::dbNet_create $block ${gate_name}_enable]
  [$high findITerm H] connect $high_net
  set clock_net [new_clock_net $block ${gate_name}_clock]
  [$gate findITerm GCLK] connect $clock_net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $clock_net
  }
  [$gate findITerm CLK] connect $gclk_net
  dict set root_gates tied_$name $gate
  lappend ::tied_gates $gate_name
  puts "clock tree: $gate_name heads [llength $loads] ungated loads at the $name tap"
}

# Place the trunk
# gclk runs from a root buffer at the pin to a buffer at the middle of the
# core, and from there through one buffer a tap. Each tap buffer lies half
# the longest tap distance from the middle and from its tap, so that every
# tap sees the same two stages and the same wire length.
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set middle_x [expr { ($core_x0 + $core_x1) / 2 }]
set middle_y [expr { ($core_y0 + $core_y1) / 2 }]
set longest 0
foreach name [dict keys $regions] {
  set longest [expr { max($longest, [tap_distance $middle_x $middle_y [dict get $regions $name]]) }]
}
set half [expr { $longest / 2 }]
puts [format "clock tree: longest tap distance %.2f um from the middle" [expr { double($longest) / $dbu }]]

set trunk_buffer BUFx16f_ASAP7_75t_L
set tap_buffer BUFx12f_ASAP7_75t_L
set root_buffer [new_instance $block $trunk_buffer clock_trunk_root \
  [expr { $core_x0 + round(1.0 * $dbu) }] $root_y]

# Drive the middle from the strongest buffer
# In run tree1 a BUFx16f there left a 59.5 ps slew on its nine branches.
set middle_buffer [new_instance $block BUFx24_ASAP7_75t_L clock_trunk_middle $middle_x $middle_y]
foreach iterm [$gclk_net getITerms] {
  $iterm disconnect
}
[$root_buffer findITerm A] connect $gclk_net
set root_net [new_clock_net $block clock_trunk_root_net]
[$root_buffer findITerm Y] connect $root_net
[$middle_buffer findITerm A] connect $root_net
set middle_net [new_clock_net $block clock_trunk_middle_net]
[$middle_buffer findITerm Y] connect $middle_net
set ::trunk_nets [list gclk clock_trunk_root_net clock_trunk_middle_net]

# Find a point half the longest distance from the middle and from a tap
# The points of the diamond around the middle are tried in turn, and the
# best one outside the macros and the switched region is taken.
proc tap_point { block from_x from_y to_x to_y half keepouts } {
  set core [$block getCoreArea]
  set best {}
  for { set step 0 } { $step <= 800 } { incr step } {
    set u [expr { -1.0 + $step / 400.0 }]
    foreach side {1 -1} {
      set x [expr { round($from_x + $half * $u) }]
      set y [expr { round($from_y + $side * $half * (1.0 - abs($u))) }]
      if { $x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax] } {
        continue
      }
      set blocked 0
      foreach box $keepouts {
        lassign $box x0 y0 x1 y1
        if { $x > $x0 && $x < $x1 && $y > $y0 && $y < $y1 } {
          set blocked 1
        }
      }
      if { $blocked } {
        continue
      }
      set error [expr { abs(abs($x - $to_x) + abs($y - $to_y) - $half) }]
      if { $best == {} || $error < [lindex $best 2] } {
        set best [list $x $y $error]
      }
    }
  }
  if { $best == {} } {
    error "clock tree: no free point for the tap buffer of ($to_x, $to_y)"
  }
  return $best
}

# Keep the tap buffers off the macros and out of the switched region
set halo [expr { round(2.5 * $dbu) }]
set keepouts [list [lrange [dict get $regions switched] 0 3]]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend keepouts [list [expr { [$box xMin] - $halo }] [expr { [$box yMin] - $halo }] \
      [expr { [$box xMax] + $halo }] [expr { [$box yMax] + $halo }]]
  }
}

foreach name [dict keys $regions] {
  set gates {}
  dict for {key gate} $root_gates {
    if { $key == $name || $key == "tied_$name" } {
      lappend gates $gate
    }
  }
  if { [llength $gates] == 0 } {
    puts "clock tree: no gate at the $name tap"
    continue
  }
  lassign [dict get $regions $name] x0 y0 x1 y1 tap_x tap_y
  lassign [tap_point $block $middle_x $middle_y $tap_x $tap_y $half $keepouts] x y mismatch
  set buffer [new_instance $block $tap_buffer clock_trunk_$name $x $y]
  [$buffer findITerm A] connect $middle_net
  set tap_net [new_clock_net $block clock_trunk_${name}_net]
  [$buffer findITerm Y] connect $tap_net
  foreach gate $gates {
    [$gate findITerm CLK] connect $tap_net
  }
  lappend ::trunk_nets clock_trunk_${name}_net
  puts [format "clock tree: %s tap buffer at (%.2f, %.2f) um, %.2f + %.2f um of trunk (%.2f um off), %d gates" $name \
    [expr { double($x) / $dbu }] [expr { double($y) / $dbu }] \
    [expr { double(abs($x - $middle_x) + abs($y - $middle_y)) / $dbu }] \
    [expr { double(abs($x - $tap_x) + abs($y - $tap_y)) / $dbu }] [expr { double($mismatch) / $dbu }] [llength $gates]]
}

# Give the trunk double width and spacing
create_ndr -name clock_trunk -spacing 2* -width 2*
foreach name $::trunk_nets {
  [$block findNet $name] setNonDefaultRule [$block findNonDefaultRule clock_trunk]
}

# Legalize the trunk, the gates and their enable registers
detailed_placement
foreach name [concat [lmap gate [dict values $root_gates] { $gate getName }] clock_trunk_root clock_trunk_middle] {
  [$block findInst $name] setPlacementStatus FIRM
}
foreach name [dict keys $regions] {
  set buffer [$block findInst clock_trunk_$name]
  if { $buffer != "NULL" } {
    $buffer setPlacementStatus FIRM
  }
}

# Take the SRAM clock pins off the clock nets
# The tree builder would put the macros on a tree of their own, clocked well
# ahead of the registers. Their pins are connected to the nearest leaf of the
# register tree once the tree is built.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set iterm [$inst findITerm clk]
  if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
    error "clock tree: macro [$inst getName] has no connected clk pin"
  }
  lappend ::sram_clock_pins [list [$inst getName] [[$iterm getNet] getName]]
  $iterm disconnect
}
puts "clock tree: [llength $::sram_clock_pins] SRAM clock pins held back"

# Estimate wires as the routed block extracts them
# The platform's estimate read the first routed block's worst setup paths
# 60 ps optimistic, most of it from via resistance that a per-layer value
# leaves out.
source $::env(TBU_HOME)/flow/wire_rc.tcl

# Lift the region for the tree builder
# The tree builder places buffers without regard to the region, and the
# legalizer that follows it cannot move one out of the region's middle
# (DPL-0036), whatever the region's type. flow/post_cts.tcl makes the region
# again with the same box and members, sorts the buffers and legalizes.
set group [$block findGroup MSAA]
set region [$group getRegion]
set box [lindex [$region getBoundaries] 0]
set ::msaa_region_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
set ::msaa_members [$group getInsts]
foreach inst $::msaa_members {
  $group removeInst $inst
}
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region
puts "clock tree: region MSAA lifted, [llength $::msaa_members] members kept aside"

# Root the tree builder at the gates
# With gclk as its clock, the builder would buffer the trunk again. Each
# gate's output becomes a clock of its own, so that each region's tree is
# built and balanced below its gate, fine gates included. flow/post_cts.tcl
# reads the constraints again.
delete_clock [get_clocks gclk]
set ::tap_clocks {}
dict for {key gate} $root_gates {
  set clock tap_[string map {. _} [$gate getName]]
  create_clock -name $clock -period 909 [get_pins [$gate getName]/GCLK]
  lappend ::tap_clocks $clock
}
puts "clock tree: [llength $::tap_clocks] tap clocks for the tree builder"
