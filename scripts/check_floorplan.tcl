# Afton-TBU floorplan and scan targets

set root [file dirname [file dirname [file normalize [info script]]]]
set results build/flow/results/asap7/tbu/base
if { [info exists ::env(FLOW_RESULTS)] } {
  set results $::env(FLOW_RESULTS)
}
set config $root/flow/config.mk
if { [info exists ::env(FLOW_CONFIG)] } {
  set config $::env(FLOW_CONFIG)
}
set placed_odb $results/3_3_place_gp.odb
set synth_odb $results/1_synth.odb

# Tolerances
# The snapped outline may miss the starting utilization by one point.
# Scan flops, taps, tie cells and placement buffers may add ten more.
set start_tolerance 1.0
set growth_limit 10.0
set aspect_tolerance 0.02
set clock_pin_window 5.0

set passed 0
set failed 0

proc result { name ok detail } {
  global passed failed
  if { $ok } {
    incr passed
    puts "check_floorplan: PASS $name: $detail"
  } else {
    incr failed
    puts "check_floorplan: FAIL $name: $detail"
  }
}


proc inside { x y box } {
  return [expr { $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax] }]
}

# Read the flow settings
puts "check_floorplan: reading $config"
set settings [dict create]
set handle [open $config]
set text [string map [list "\\\n" " "] [read $handle]]
close $handle
foreach line [split $text "\n"] {
  if { [regexp {^\s*(?:override\s+)?(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$} $line -> key value] } {
    dict set settings $key [regsub -all {\s+} $value " "]
  }
}
foreach key {CORE_UTILIZATION CORE_ASPECT_RATIO MACRO_PLACE_HALO MACRO_ROWS_HALO_X
  MACRO_ROWS_HALO_Y MAX_ROUTING_LAYER MIN_ROUTING_LAYER IO_PLACER_H IO_PLACER_V
  WEST_STRIP DONT_USE_CELLS CLAMP_CELLS} {
  if { ![dict exists $settings $key] } {
    error "check_floorplan: $config does not set $key"
  }
}

# Read the databases
puts "check_floorplan: reading $synth_odb"
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $synth_odb
set synth_block [[$synth_db getChip] getBlock]
puts "check_floorplan: reading $placed_odb"
read_db $placed_odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr { double([$core dx]) * [$core dy] / ($dbu * $dbu) }]

# Check the settings
set target [dict get $settings CORE_UTILIZATION]
result "settings: utilization" [expr { $target == 54 }] "CORE_UTILIZATION is $target, the plan asks 54"
set aspect [dict get $settings CORE_ASPECT_RATIO]
result "settings: aspect ratio" [expr { $aspect == 1.6 }] "CORE_ASPECT_RATIO is $aspect, the plan asks 1.6"
set top_layer [dict get $settings MAX_ROUTING_LAYER]
result "settings: top signal layer" [expr { $top_layer == "M7" }] "MAX_ROUTING_LAYER is $top_layer"
set pin_layers [list [dict get $settings IO_PLACER_H] [dict get $settings IO_PLACER_V]]
set tech [$synth_db getTech]
set top_level [[[ord::get_db_tech] findLayer M7] getRoutingLevel]
set low_enough 1
foreach layer $pin_layers {
  if { [[[ord::get_db_tech] findLayer $layer] getRoutingLevel] > $top_level } {
    set low_enough 0
  }
}
result "settings: pin layers" $low_enough "pins on $pin_layers"
result "settings: scan-ready flops" \
  [expr { [string first DFFHQx4 [dict get $settings DONT_USE_CELLS]] >= 0 }] \
  "DONT_USE_CELLS keeps out DFFHQx4"

# Check the outline
# The die keeps the outline of RTL freeze, which the die_area_um2 goal of
# signoff/tbu.limits.toml bounds.
set limits_path $root/signoff/tbu.limits.toml
set handle [open $limits_path]
set limits_text [read $handle]
close $handle
if { ![regexp {figure\s*=\s*"die_area_um2"\s*\n\s*max\s*=\s*([0-9.]+)} $limits_text -> die_limit] } {
  error "check_floorplan: $limits_path has no die_area_um2 goal"
}
set die_um2 [expr { double([$die dx]) * [$die dy] / ($dbu * $dbu) }]
result "outline: die area" [expr { $die_um2 <= $die_limit }] \
  [format "die %.3f x %.3f um, %.1f um2, at most %s" \
    [expr { [$die dx] / double($dbu) }] [expr { [$die dy] / double($dbu) }] $die_um2 $die_limit]
set ratio [expr { double([$core dy]) / [$core dx] }]
result "outline: aspect" [expr { abs($ratio - $aspect) <= $aspect_tolerance * $aspect }] \
  [format "core %.3f x %.3f um, %.3f:1 north to south" \
    [expr { [$core dx] / double($dbu) }] [expr { [$core dy] / double($dbu) }] $ratio]

# Check the utilization at the start and after placement
set synth_area 0.0
foreach inst [$synth_block getInsts] {
  set master [$inst getMaster]
  set synth_area [expr { $synth_area + double([$master getWidth]) * [$master getHeight] }]
}
set start [expr { 100.0 * $synth_area / ($dbu * $dbu) / $core_area }]
result "utilization: start" [expr { abs($start - $target) <= $start_tolerance }] \
  [format "%.2f %% of the core from the synthesized cells and macros, %s %% +/- %.1f" \
    $start $target $start_tolerance]
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr { $placed_area + double([$master getWidth]) * [$master getHeight] }]
}
set placed [expr { 100.0 * $placed_area / ($dbu * $dbu) / $core_area }]
result "utilization: placed" [expr { $placed <= $target + $growth_limit }] \
  [format "%.2f %% with scan, taps and buffers, at most %.1f %%" $placed [expr { $target + $growth_limit }]]

# Find the region
set region [$block findRegion MSAA]
if { $region == "NULL" } {
  error "check_floorplan: region MSAA not found"
}
set region_boxes [$region getBoundaries]
set region_box [lindex $region_boxes 0]

# Check the macros
set color [dict create]
set meta [dict create]
set extension [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  switch [[$inst getMaster] getName] {
    fakeram_256x64 { regexp {color_ram(\d+)} $name -> bank; dict set color $bank $inst }
    fakeram7_256x32 { regexp {meta_ram(\d+)} $name -> bank; dict set meta $bank $inst }
    fakeram7_128x64 { regexp {extension_ram(\d+)} $name -> bank; dict set extension $bank $inst }
  }
}
result "macros: count" [expr { [dict size $color] == 4 && [dict size $meta] == 4
  && [dict size $extension] == 2 }] \
  "[dict size $color] color, [dict size $meta] meta, [dict size $extension] extension"
set west_strip [expr { round([dict get $settings WEST_STRIP] * $dbu) }]
set previous_y [$core yMax]
foreach bank [lsort -integer [dict keys $color]] {
  set color_inst [dict get $color $bank]
  set meta_inst [dict get $meta $bank]
  set color_box [$color_inst getBBox]
  set meta_box [$meta_inst getBBox]
  result "macros: bank $bank orientation" \
    [expr { [$color_inst getOrient] == "MY" && [$meta_inst getOrient] == "R0" }] \
    "color [$color_inst getOrient], meta [$meta_inst getOrient], pins facing the lane"
  result "macros: bank $bank band" \
    [expr { [$color_box yMin] == [$meta_box yMin] && [$color_box xMax] < [$meta_box xMin]
      && [$color_box yMax] <= $previous_y && [$meta_box xMax] <= [$region_box xMin] }] \
    [format "color west of meta at y %.3f um, south of the band before" \
      [expr { [$color_box yMin] / double($dbu) }]]
  result "macros: bank $bank west strip" \
    [expr { [$color_box xMin] - [$core xMin] >= $west_strip }] \
    [format "%.3f um" [expr { ([$color_box xMin] - [$core xMin]) / double($dbu) }]]
  set previous_y [$color_box yMin]
}
dict for {index inst} $extension {
  set box [$inst getBBox]
  result "macros: extension $index" \
    [expr { [$inst getOrient] == "R0" && [$box xMax] == [$core xMax]
      && [$box xMin] >= [$region_box xMin] && [$box yMin] >= [$region_box yMin]
      && [$box yMax] <= [$region_box yMax] }] \
    "[$inst getOrient], flush with the east core edge, inside the region"
}

# Check the keep-outs around macros
set halo_x [expr { round([dict get $settings MACRO_ROWS_HALO_X] * $dbu) }]
set halo_y [expr { round([dict get $settings MACRO_ROWS_HALO_Y] * $dbu) }]
set intruders 0
foreach inst [concat [dict values $color] [dict values $meta] [dict values $extension]] {
  set box [$inst getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { [$row_box xMin] < [$box xMax] + $halo_x && [$row_box xMax] > [$box xMin] - $halo_x
      && [$row_box yMin] < [$box yMax] + $halo_y && [$row_box yMax] > [$box yMin] - $halo_y } {
      incr intruders
    }
  }
}
result "macros: keep-outs" [expr { $intruders == 0 }] \
  "$intruders rows within [dict get $settings MACRO_ROWS_HALO_X] x\
  [dict get $settings MACRO_ROWS_HALO_Y] um of a macro"

# Check the pin sides
set die_middle [expr { ([$die yMin] + [$die yMax]) / 2.0 }]
set misplaced {}
set pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  incr pins
  set pin_box [$bterm getBBox]
  set x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
  set y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
  set west [expr { [$pin_box xMin] == [$die xMin] }]
  set east [expr { [$pin_box xMax] == [$die xMax] }]
  set south [expr { [$pin_box yMin] == [$die yMin] }]
  if { $name in {gclk grst_n} } {
    set ok [expr { $west && abs($y - $die_middle) <= $clock_pin_window * $dbu }]
  } elseif { [string match frag_* $name] } {
    set ok $west
  } elseif { [string match out_* $name] } {
    set ok [expr { $east && $y < [$region_box yMin] }]
  } elseif { [string match msaa_power_* $name] } {
    set ok [expr { $south && $x >= [$region_box xMin] && $x <= [$region_box xMax] }]
  } elseif { [string match h* $name] || [string match scan_* $name] } {
    set ok $south
  } else {
    set ok 0
  }
  set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
  if { [$layer getRoutingLevel] > $top_level } {
    set ok 0
  }
  if { !$ok } {
    lappend misplaced $name
  }
}
result "pins: sides" [expr { $pins > 0 && [llength $misplaced] == 0 }] \
  "$pins ports, [llength $misplaced] off their edge or above M7 [lrange $misplaced 0 9]"

# Check the switched region
result "region: shape" [expr { [llength $region_boxes] == 1
  && [$region getRegionType] == "EXCLUSIVE"
  && [$region_box xMax] == [$core xMax] && [$region_box yMax] == [$core yMax]
  && abs([$region_box getDY] - 0.75 * [$core dy]) <= [[[lindex [$block getRows] 0] getSite] getHeight] }] \
  [format "%s, %.3f x %.3f um at the north-east corner" [$region getRegionType] \
    [expr { [$region_box getDX] / double($dbu) }] [expr { [$region_box getDY] / double($dbu) }]]
set group [$block findGroup MSAA]
set clamp_cells [dict get $settings CLAMP_CELLS]
set missing 0
set msaa_cells 0
foreach synth_inst [$synth_block getInsts] {
  if { ![string match u_msaa/* [$synth_inst getName]] } {
    continue
  }
  incr msaa_cells
  set inst [$block findInst [$synth_inst getName]]
  if { $inst != "NULL" && [$inst getGroup] != $group } {
    incr missing
  }
}
set strays 0
set outside 0
set intruders 0
foreach inst [$block getInsts] {
  set member [expr { [$inst getGroup] == $group }]
  if { $member && ![string match u_msaa/* [$inst getName]] } {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] in {POWER GROUND} || [$iterm getIoType] != "OUTPUT" } {
        continue
      }
      set loads_outside [llength [$net getBTerms]]
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if { [$other_inst getGroup] != $group && ![string match $clamp_cells [$other_inst getName]] } {
          incr loads_outside
        }
      }
      if { $loads_outside > 0 } {
        incr strays
        break
      }
    }
  }
  if { [$inst getPlacementStatus] in {NONE UNPLACED} } {
    continue
  }
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  if { $member && ![inside $x $y $region_box] } {
    incr outside
  }
  if { !$member && [inside $x $y $region_box] && ![string match TAPCELL* [[$inst getMaster] getName]] } {
    incr intruders
  }
}
result "region: contents" [expr { $msaa_cells > 0 && $missing == 0 && $strays == 0 }] \
  "$missing of $msaa_cells synthesized u_msaa cells outside the group,\
  $strays added group cells that drive always-on cells other than clamps"
result "region: placement" [expr { $outside == 0 && $intruders == 0 }] \
  "$outside group cells placed outside the region, $intruders other cells inside it"

# Check the scan flops
# Flops under the instance of a synchronizer's first stage stay plain.
set synchronizers {}
set first_stages 0
foreach inst [$block getInsts] {
  if { [regexp {^(.*\.)first_stage\M} [$inst getName] -> prefix] } {
    lappend synchronizers $prefix
    incr first_stages
  }
}
set synchronizers [lsort -unique $synchronizers]
set stages 0
set plain {}
set scan 0
set scan_enable [[$block findBTerm scan_en] getNet]
set off_enable 0
set chained 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  # Leave the spare flops, tied and outside the chains, to the spare check
  if { [string match spare_* [$inst getName]] } {
    continue
  }
  if { [string match SDF* $master] } {
    incr scan
    if { [[$inst findITerm SE] getNet] != $scan_enable } {
      incr off_enable
    }
    set driver [[[$inst findITerm SI] getNet] getFirstOutput]
    if { $driver == "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]] } {
      incr chained
    }
  } elseif { [string match DFF* $master] } {
    set name [$inst getName]
    set stage [string match DFFASRHQN* $master]
    foreach prefix $synchronizers {
      if { [string first $prefix $name] == 0 } {
        set stage 1
        incr stages
        break
      }
    }
    if { !$stage } {
      lappend plain $name
    }
  }
}
result "scan: flops" [expr { $scan > 0 && [llength $plain] == 0 && $stages == 2 * $first_stages }] \
  "$scan scan flops, $stages plain stages in [llength $synchronizers] synchronizers,\
  [llength $plain] other plain flops [lrange $plain 0 9]"
result "scan: enable" [expr { $off_enable == 0 }] "$off_enable scan flops with SE off scan_en"
# Trace a net back to the clock port that drives it
# Buffers, inverters and clock gates are passed through, and each net's root is kept.
array set clock_root {}
# Name the root clock gate above a net, or ungated
proc clock_branch { net } {
  for { set depth 0 } { $net != "NULL" && $depth < 64 } { incr depth } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      if { [regexp {^u_gate_([a-z]+[0-9]*)[/.]u_cell$} [$inst getName] -> gate] } {
        return $gate
      }
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|INV|CKINV|HB)} $master] } {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return ungated
}

proc clock_source { net } {
  global clock_root
  set key [$net getName]
  if { [info exists clock_root($key)] } {
    return $clock_root($key)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      set root [$bterm getName]
    }
  }
  if { $root == "" } {
    set driver [$net getFirstOutput]
    if { $driver != "NULL" } {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      set input ""
      if { [string match ICG* $master] } {
        set input [$inst findITerm CLK]
      } elseif { [regexp {^(BUF|INV|CKINV|HB)} $master] } {
        set input [$inst findITerm A]
      }
      if { $input != "" && $input != "NULL" && [$input getNet] != "NULL" } {
        set root [clock_source [$input getNet]]
      }
    }
  }
  set clock_root($key) $root
  return $root
}

# Follow a net through single-input buffers to the scan input it feeds
proc next_scan_inputs { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match SDF* $master] && [[$iterm getMTerm] getName] == "SI" } {
      lappend found $inst
    } elseif { [regexp {^BUF} $master] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend found {*}[next_scan_inputs [$output getNet]]
        }
      }
    }
  }
  return $found
}

# Tell whether a net reaches a port within a few cells
proc reaches_port { net port depth } {
  foreach bterm [$net getBTerms] {
    if { [$bterm getName] == $port } {
      return 1
    }
  }
  if { $depth == 0 } {
    return 0
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [string match SDF* [[$inst getMaster] getName]] } {
      continue
    }
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
        if { [reaches_port [$output getNet] $port [expr { $depth - 1 }]] } {
          return 1
        }
      }
    }
  }
  return 0
}

# Trace the chains from scan_in to scan_out
if { $chained == 0 } {
  result "scan: chains" 0 "every scan input is tied low, so no chain is stitched"
} else {
  set problems {}
  set in_chain 0
  array set groups {}
  for { set chain 0 } { $chain < 16 } { incr chain } {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
      lappend problems "chain $chain: no scan_in port"
      continue
    }
    set net [$bterm getNet]
    set length 0
    set clocks {}
    set domains {}
    set branches {}
    set last ""
    while { 1 } {
      set next [next_scan_inputs $net]
      if { [llength $next] == 0 } {
        break
      }
      if { [llength $next] > 1 } {
        lappend problems "chain $chain: forks after $length flops"
        break
      }
      set last [lindex $next 0]
      incr length
      lappend clocks [clock_source [[$last findITerm CLK] getNet]]
      lappend branches [clock_branch [[$last findITerm CLK] getNet]]
      lappend domains [expr { [string match u_msaa/* [$last getName]] ? "VDD_MSAA" : "VDD" }]
      set net [[$last findITerm QN] getNet]
      if { $length > 20000 } {
        lappend problems "chain $chain: does not end"
        break
      }
    }
    set clocks [lsort -unique $clocks]
    set domains [lsort -unique $domains]
    set branches [lsort -unique $branches]
    incr in_chain $length
    if { $length == 0 } {
      lappend problems "chain $chain: empty"
      continue
    }
    if { [llength $clocks] != 1 || [lindex $clocks 0] == "" } {
      lappend problems "chain $chain: clocks {$clocks}"
    }
    if { [llength $domains] != 1 } {
      lappend problems "chain $chain: domains {$domains}"
    }
    if { [llength $branches] != 1 } {
      lappend problems "chain $chain: clock tree branches {$branches}"
    }
    if { ![reaches_port $net "scan_out\[$chain\]" 5] } {
      lappend problems "chain $chain: last flop [$last getName] does not reach scan_out\[$chain\]"
    }
    lappend groups([lindex $clocks 0]/[lindex $domains 0]/[lindex $branches 0]) $length
    puts "check_floorplan: chain $chain on [lindex $clocks 0] in [lindex $domains 0], branch [lindex $branches 0], $length flops"
  }

  # Balance the lengths within each clock, domain and branch of the tree
  foreach group [lsort [array names groups]] {
    set lengths [lsort -integer $groups($group)]
    set spread [expr { [lindex $lengths end] - [lindex $lengths 0] }]
    if { $spread > max(2, [lindex $lengths end] / 20) } {
      lappend problems "$group: lengths $lengths differ by $spread"
    }
  }
  if { $in_chain != $scan } {
    lappend problems "$in_chain of $scan scan flops are in chains"
  }
  result "scan: chains" [expr { [llength $problems] == 0 }] \
    "16 chains, $in_chain flops, groups [lsort [array names groups]]; [join $problems {; }]"
}

# Check the spare cells
# Spares are named spare_REGION_GROUP_KIND, with a copy number on gates and
# flops. A region without a group would force a base-layer change there.
source $root/flow/regions.tcl
set regions [tbu_regions $block]
set spare_groups [dict create]
set spare_kinds [dict create]
set spare_count 0
set unnamed {}
set kind_patterns {
  two_input {^(NAND2|NOR2|AND2|OR2)x} inverter {^INVx} buffer {^BUFx} aoi {^AOI} oai {^OAI}
  xor {^XOR2x} flop {^SDFH} tiehigh {^TIEHI} tielow {^TIELO}
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![string match spare_* $name] } {
    continue
  }
  incr spare_count
  set kind ""
  foreach {candidate pattern} $kind_patterns {
    if { [regexp $pattern [[$inst getMaster] getName]] } {
      set kind $candidate
    }
  }
  if { ![regexp {^spare_([a-z]+[0-9]*)_([0-9]+)_} $name -> region_name group_index]
       || ![dict exists $regions $region_name] || $kind == "" } {
    lappend unnamed $name
    continue
  }
  dict lappend spare_groups "$region_name $group_index" $inst
  dict incr spare_kinds "$region_name $kind"
}

# Report the spares by region and kind
set empty_regions {}
set incomplete {}
set misplaced {}
foreach region_name [dict keys $regions] {
  set region_groups 0
  set line {}
  set region_cells 0
  foreach {kind pattern} $kind_patterns {
    set count [expr { [dict exists $spare_kinds "$region_name $kind"] ? [dict get $spare_kinds "$region_name $kind"] : 0 }]
    incr region_cells $count
    lappend line "$count $kind"
  }
  lassign [dict get $regions $region_name] x0 y0 x1 y1
  dict for {key members} $spare_groups {
    if { [lindex $key 0] != $region_name } {
      continue
    }
    incr region_groups

    # Check that the group is whole and centred in its region
    set kinds {}
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      foreach {kind pattern} $kind_patterns {
        if { [regexp $pattern [[$inst getMaster] getName]] } {
          lappend kinds $kind
        }
      }
      set box [$inst getBBox]
      incr sum_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      incr sum_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    }
    foreach {kind pattern} $kind_patterns {
      if { $kind ni $kinds } {
        lappend incomplete "spare_[join $key _] has no $kind"
      }
    }
    set x [expr { $sum_x / [llength $members] }]
    set y [expr { $sum_y / [llength $members] }]
    if { $x < $x0 || $x > $x1 || $y < $y0 || $y > $y1 } {
      lappend misplaced "spare_[join $key _]"
    }
  }
  if { $region_groups == 0 } {
    lappend empty_regions $region_name
  }
  puts [format "check_floorplan: spares %-8s %2d groups, %3d cells (%s)" $region_name $region_groups $region_cells [join $line {, }]]
}
result "spares: regions" [expr { [llength $empty_regions] == 0 && [llength $unnamed] == 0 }] \
  "[dict size $spare_groups] groups in [dict size $regions] regions, no group in {$empty_regions},\
  [llength $unnamed] spare cells of no region or kind [lrange $unnamed 0 9]"
result "spares: groups" [expr { [llength $incomplete] == 0 && [llength $misplaced] == 0 }] \
  "[llength $incomplete] kinds missing [lrange $incomplete 0 9],\
  [llength $misplaced] groups centred outside their region [lrange $misplaced 0 9]"

# Check the switched region's spares
# They belong to group MSAA and take VDD_MSAA, and no other spare does.
set msaa_group [$block findGroup MSAA]
set wrong_domain {}
dict for {key members} $spare_groups {
  set switched [expr { [lindex $key 0] == "switched" }]
  foreach inst $members {
    set power ""
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getSigType] == "POWER" && [$iterm getNet] != "NULL" } {
        set power [[$iterm getNet] getName]
      }
    }
    set expected [expr { $switched ? "VDD_MSAA" : "VDD" }]
    if { ([$inst getGroup] == $msaa_group) != $switched || $power != $expected } {
      lappend wrong_domain "[$inst getName] (power [expr { $power == "" ? "none" : $power }])"
    }
  }
}
result "spares: switched region" [expr { [llength $wrong_domain] == 0 }] \
  "[llength $wrong_domain] spares off their group or supply [lrange $wrong_domain 0 9]"

# Check the inputs, clocks and dont_touch
# Every input but a flop's clock takes a tie cell of its own group. Flops
# hang on gclk, those of the switched region below u_gate_msaa. Gates and
# ties are dont_touch, and flops are not, since the tree builder must move
# their clock pins.
set untied {}
set unclocked {}
set touch {}
dict for {key members} $spare_groups {
  set prefix "spare_[join $key _]_"
  foreach inst $members {
    set flop [string match SDF* [[$inst getMaster] getName]]
    if { [$inst isDoNotTouch] == $flop } {
      lappend touch [$inst getName]
    }
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      set net [$iterm getNet]
      if { $flop && [[$iterm getMTerm] getName] == "CLK" } {
        if { $net == "NULL" || [clock_source $net] != "gclk"
             || ([lindex $key 0] == "switched") != ([clock_branch $net] == "msaa") } {
          lappend unclocked $pin
        }
        continue
      }
      set driver [expr { $net == "NULL" ? "NULL" : [$net getFirstOutput] }]
      if { $driver == "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]
           || [string first $prefix [[$driver getInst] getName]] != 0 } {
        lappend untied $pin
      }
    }
  }
}
result "spares: inputs tied" [expr { $spare_count > 0 && [llength $untied] == 0 }] \
  "[llength $untied] spare inputs not on a tie cell of their group [lrange $untied 0 9]"
result "spares: flop clocks" [expr { [llength $unclocked] == 0 }] \
  "[llength $unclocked] spare flop clocks off gclk or off their region's branch [lrange $unclocked 0 9]"
result "spares: dont_touch" [expr { [llength $touch] == 0 }] \
  "[llength $touch] gates or ties without dont_touch, or flops with it [lrange $touch 0 9]"

# Report the spare share of the cells
# The plan asks about 1 % of the cells. Taps and macros are not counted.
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] && ![string match TAPCELL* [$master getName]] } {
    incr cells
  }
}
set share [expr { $cells > 0 ? 100.0 * $spare_count / $cells : 0.0 }]
result "spares: share" [expr { $share >= 0.5 && $share <= 2.0 }] \
  [format "%d spare cells, %.2f %% of %d cells, 0.5 to 2 %%" $spare_count $share $cells]

puts "check_floorplan: $passed passed, $failed failed"
if { $failed > 0 } {
  exit 1
}
