# Afton-TBU buffer chains of the switched region

set block [ord::get_db_block]
set group [$block findGroup MSAA]
if { $group == "NULL" } {
  error "region chains: group MSAA not found"
}

# Add the buffer chains that leave the region
# A buffer or inverter driven from the region belongs to it when everything
# behind it, through further buffers, ends on members or clamp inputs, the
# AND gates at the scan outputs included. flow/region_cells.tcl misses such
# chains, because each buffer in them waits for the next, and a chain that
# ends only on clamps has no member load at all.
set clamp_patterns [concat $::env(CLAMP_CELLS) scan_out_clamp*]
set chained 0
foreach inst [$block getInsts] {
  if { [$inst getGroup] != "NULL" || ![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]] } {
    continue
  }
  set input_net "NULL"
  set output_net "NULL"
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] == "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$iterm getIoType] == "OUTPUT" } {
      set output_net [$iterm getNet]
    } else {
      set input_net [$iterm getNet]
    }
  }
  if { $input_net == "NULL" || $output_net == "NULL" } {
    continue
  }
  set driver [$input_net getFirstOutput]
  if { $driver == "NULL" || [[$driver getInst] getGroup] != $group } {
    continue
  }
  set chain [list $inst]
  set nets [list $output_net]
  set leaves 1
  while { [llength $nets] > 0 && $leaves } {
    set next {}
    foreach net $nets {
      if { [llength [$net getBTerms]] > 0 } {
        set leaves 0
        break
      }
      foreach load [$net getITerms] {
        set load_inst [$load getInst]
        set clamp 0
        foreach pattern $clamp_patterns {
          if { [string match $pattern [$load_inst getName]] } {
            set clamp 1
          }
        }
        if { [$load getIoType] == "OUTPUT" || [$load_inst getGroup] == $group || $clamp } {
          continue
        }
        if { [$load_inst getGroup] != "NULL"
          || ![regexp {^(BUF|INV|CKINV|HB)} [[$load_inst getMaster] getName]]
          || [lsearch -exact $chain $load_inst] >= 0 } {
          set leaves 0
          break
        }
        lappend chain $load_inst
        set load_output [$load_inst getFirstOutput]
        if { $load_output != "NULL" && [$load_output getNet] != "NULL" } {
          lappend next [$load_output getNet]
        }
      }
      if { !$leaves } {
        break
      }
    }
    set nets $next
  }
  if { $leaves } {
    foreach member $chain {
      $group addInst $member
      incr chained
    }
  }
}

# Move the joined buffers into the region
# Each goes to the nearest point of the region, and the legalizer then finds
# its site.
set region_box [lindex [[$group getRegion] getBoundaries] 0]
set moved 0
foreach inst [$group getInsts] {
  if { [[$inst getMaster] isBlock] || ![$inst isPlaced] } {
    continue
  }
  set box [$inst getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set width [$box getDX]
  set height [$box getDY]
  set new_x [expr { min(max($x, [$region_box xMin]), [$region_box xMax] - $width) }]
  set new_y [expr { min(max($y, [$region_box yMin]), [$region_box yMax] - $height) }]
  if { $new_x != $x || $new_y != $y } {
    $inst setLocation $new_x $new_y
    incr moved
  }
}
puts "region chains: $chained buffers of chains from the region joined group MSAA, $moved moved into it"

