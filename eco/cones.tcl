# ECO 1 cone copy

# Names of cell kinds
proc cell_function { master } {
  regsub {_ASAP7_75t_(R|L|SL)$} $master "" stem
  if { [regexp {^(.+?)x(p[0-9]+|[0-9]+(p[0-9]+)?)f?$} $stem -> function] } {
    return $function
  }
  return $stem
}

proc cell_kind { master } {
  if { [regexp {^(DFF|SDF)} $master] } {
    return flop
  }
  if { [regexp {^ICG} $master] } {
    return gate
  }
  if { [regexp {^fakeram} $master] } {
    return macro
  }
  if { [regexp {^TIE(HI|LO)} $master -> level] } {
    return tie$level
  }
  return logic
}

# Give a flop its register's name
# Synthesis appends the kind of the generic flop, which may change when the
# register's reset or enable changes.
proc register_name { name } {
  regsub {\$_[A-Z0-9_]+_$} $name "" register
  return $register
}

# Read a flat netlist dump into arrays of one side
proc read_netlist { side file } {
  upvar #0 ${side}_master master ${side}_pins pins ${side}_driver driver ${side}_loads loads \
    ${side}_ports ports ${side}_register register
  set stream [open $file]
  while { [gets $stream line] >= 0 } {
    switch [lindex $line 0] {
      port {
        lassign $line kind name direction net
        set ports($name) [list $direction $net]
        if { $direction == "INPUT" } {
          set driver($net) [list port $name]
        } else {
          lappend loads($net) [list port $name]
        }
      }
      inst {
        lassign $line kind name cell pin_list
        set master($name) $cell
        set pins($name) $pin_list
        foreach {pin direction net} $pin_list {
          if { $direction == "OUTPUT" } {
            set driver($net) [list $name $pin]
          } else {
            lappend loads($net) [list $name $pin]
          }
        }
        if { [cell_kind $cell] == "flop" } {
          set register([register_name $name]) $name
        }
      }
      default {
        error "eco1: unparsed line in $file: $line"
      }
    }
  }
  close $stream
  puts "eco1: [array size master] instances and [array size ports] ports read from $file"
}

proc pin_net { side inst pin } {
  upvar #0 ${side}_pins pins
  foreach {name direction net} $pins($inst) {
    if { $name == $pin } {
      return $net
    }
  }
  return ""
}

# Name a clock gate by the first register below it
# Synthesis numbers its clock gates in order, so a gate keeps its number only
# while no earlier gate comes or goes. The gates of the RTL keep their names.
proc gate_key { side inst } {
  upvar #0 ${side}_loads loads
  if { ![string match *synth_clock_gate* $inst] } {
    return $inst
  }
  set registers {}
  foreach load $loads([pin_net $side $inst GCLK]) {
    lassign $load name pin
    if { $pin == "CLK" } {
      lappend registers [register_name $name]
    }
  }
  return "below [lindex [lsort $registers] 0]"
}

# Give every net a functional signature
# Each register output, port and macro output gets random words made from
# its name, the same in both syntheses, and every gate computes its Liberty
# function on them. An endpoint whose words differ between the syntheses has
# changed. Half the words are biased towards 0 or 1, so that wide AND and OR
# terms are exercised too. A change seen only on rare inputs would be missed
# here, and the equivalence check of sign-off would then fail on it.
interp recursionlimit {} 20000
set ::signature_count 0
set ::word_mask 0xFFFFFFFFFFFFFFFF
proc signature_number { text } {
  if { ![info exists ::signature_number($text)] } {
    set ::signature_number($text) [incr ::signature_count]
  }
  return $::signature_number($text)
}

proc leaf_words { text } {
  set state 14695981039346656037
  foreach character [split $text ""] {
    set state [expr { (($state ^ [scan $character %c]) * 1099511628211) & $::word_mask }]
  }
  set words {}
  foreach bias {even even even even high high low low} {
    set draws {}
    for { set draw 0 } { $draw < 4 } { incr draw } {
      set state [expr { $state ^ (($state << 13) & $::word_mask) }]
      set state [expr { $state ^ ($state >> 7) }]
      set state [expr { $state ^ (($state << 17) & $::word_mask) }]
      lappend draws $state
    }
    lassign $draws a b c d
    switch $bias {
      even { lappend words $a }
      high { lappend words [expr { $a | $b | $c | $d }] }
      low { lappend words [expr { $a & $b & $c & $d }] }
    }
  }
  return $words
}

# Make a procedure for one output of a cell from its Liberty function
proc cell_procedure { master pin } {
  set name "::cell_function_${master}_$pin"
  if { [llength [info procs $name]] > 0 } {
    return $name
  }
  set cell [lindex [get_lib_cells */$master] 0]
  if { $cell == "" } {
    error "eco1: cell $master not found in the libraries"
  }
  set function ""
  set ports [$cell liberty_port_iterator]
  while { [$ports has_next] } {
    set port [$ports next]
    if { [$port name] == $pin } {
      set function [$port function]
    }
  }
  $ports finish
  if { $function == "" } {
    error "eco1: output $pin of $master has no function"
  }
  set inputs [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function]]
  set body [string map {! ~ * & + |} $function]
  foreach input $inputs {
    regsub -all "\\m${input}\\M" $body "\$word_$input" body
  }
  set pairs {}
  foreach input $inputs {
    append pairs " word_$input \$$input"
  }
  proc $name $inputs "lmap $pairs {expr {($body) & \$::word_mask}}"
  return $name
}

proc net_signature { side net } {
  upvar #0 ${side}_signature signature ${side}_words words ${side}_driver driver ${side}_master master
  if { [info exists signature($net)] } {
    return $signature($net)
  }
  set leaf ""
  if { ![info exists driver($net)] } {
    set words($net) {0 0 0 0 0 0 0 0}
  } else {
    lassign $driver($net) inst pin
    if { $inst == "port" } {
      set leaf "port $pin"
    } else {
      set kind [cell_kind $master($inst)]
      switch $kind {
        flop {
          set leaf "register [register_name $inst] $pin"
        }
        gate {
          set leaf "gate [gate_key $side $inst]"
        }
        macro {
          set leaf "macro $inst $pin"
        }
        tieLO {
          set words($net) {0 0 0 0 0 0 0 0}
        }
        tieHI {
          set words($net) [lrepeat 8 $::word_mask]
        }
        default {
          set words($net) {0 0 0 0 0 0 0 0}
          set arguments [dict create]
          foreach {name direction input} [set ::${side}_pins($inst)] {
            if { $direction != "OUTPUT" } {
              net_signature $side $input
              dict set arguments $name $words($input)
            }
          }
          set procedure [cell_procedure $master($inst) $pin]
          set values {}
          foreach argument [info args $procedure] {
            lappend values [dict get $arguments $argument]
          }
          set words($net) [$procedure {*}$values]
        }
      }
    }
  }
  if { $leaf != "" } {
    set words($net) [leaf_words $leaf]
  }
  set signature($net) [signature_number $words($net)]
  return $signature($net)
}

# Give every net a structural signature
# Equal numbers mean the same gates over the same registers, ports and
# macros, so the logic is equal for certain. Only such nets are taken from
# the released block, because random words cannot tell a carry apart from
# its sum bit when the carry is seldom set.
proc net_structure { side net } {
  upvar #0 ${side}_structure structure ${side}_driver driver ${side}_master master
  if { [info exists structure($net)] } {
    return $structure($net)
  }
  if { ![info exists driver($net)] } {
    set text "undriven"
  } else {
    lassign $driver($net) inst pin
    if { $inst == "port" } {
      set text "port $pin"
    } else {
      set kind [cell_kind $master($inst)]
      switch $kind {
        flop {
          set text "register [register_name $inst] $pin"
        }
        gate {
          set text "gate [gate_key $side $inst]"
        }
        macro {
          set text "macro $inst $pin"
        }
        tieHI - tieLO {
          set text $kind
        }
        default {
          set inputs {}
          foreach {name direction input} [lsort -stride 3 -index 0 [set ::${side}_pins($inst)]] {
            if { $direction != "OUTPUT" } {
              lappend inputs $name [net_structure $side $input]
            }
          }
          set text "[cell_function $master($inst)] $pin $inputs"
        }
      }
    }
  }
  set structure($net) [signature_number "structure $text"]
  return $structure($net)
}

# List the endpoints of one side with their signatures
# An endpoint is a register input or clock, a clock gate input, a macro input
# or an output port.
proc endpoints { side } {
  upvar #0 ${side}_master master ${side}_pins pins ${side}_ports ports
  set found [dict create]
  foreach inst [array names master] {
    set kind [cell_kind $master($inst)]
    if { $kind ni {flop gate macro} } {
      continue
    }
    foreach {pin direction net} $pins($inst) {
      if { $direction == "OUTPUT" } {
        continue
      }
      switch $kind {
        flop {
          set key [list register [register_name $inst] $pin]
        }
        gate {
          set key [list gate [gate_key $side $inst] $pin]
        }
        macro {
          set key [list macro $inst $pin]
        }
      }
      dict set found $key [net_signature $side $net]
    }
  }
  foreach port [array names ports] {
    lassign $ports($port) direction net
    if { $direction == "OUTPUT" } {
      dict set found [list port $port] [net_signature $side $net]
    }
  }
  return $found
}

# Routed block side

proc module_prefix { name } {
  if { [regexp {^([^/]+/)} $name -> prefix] } {
    return $prefix
  }
  return ""
}

proc signal_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

proc mark_changed { net } {
  if { $net != "NULL" } {
    dict set ::changed_nets [$net getName] 1
  }
}

proc new_net { prefix } {
  set net [odb::dbNet_create $::block "${prefix}eco1_net[incr ::net_count]"]
  mark_changed $net
  return $net
}

proc output_net { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" } {
    error "eco1: [$inst getName] has no pin $pin"
  }
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [new_net [module_prefix [$inst getName]]]
    $iterm connect $net
  }
  mark_changed $net
  return $net
}

# Move a pin to another net
proc rewire { iterm net } {
  set old [$iterm getNet]
  if { $old == $net } {
    return 0
  }
  if { $old != "NULL" } {
    $iterm disconnect
    lappend ::sweep_nets [$old getName]
    mark_changed $old
  }
  $iterm connect $net
  mark_changed $net
  return 1
}

# Find the logic behind an input port
# Buffers that the flow put on the port alone are passed, so that new loads
# take the same signal behind the port's hold and input buffers.
proc port_net { port } {
  set bterm [$::block findBTerm $port]
  if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
    error "eco1: port $port has no net in the routed block"
  }
  set net [$bterm getNet]
  while { 1 } {
    set loads [signal_loads $net]
    if { [llength $loads] != 1 } {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if { ![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [info exists ::release_master([$inst getName])] } {
      break
    }
    set net [[$inst findITerm Y] getNet]
  }
  return $net
}

# Find the clock gate of a key in the routed block
proc block_gate { key } {
  if { ![regexp {^below (.+)$} $key -> register] } {
    set inst [$::block findInst $key]
    if { $inst == "NULL" } {
      error "eco1: clock gate $key not found in the routed block"
    }
    return $inst
  }
  if { ![info exists ::block_register($register)] } {
    error "eco1: register $register below clock gate is not in the routed block"
  }
  set net [[$::block_register($register) findITerm CLK] getNet]
  while { $net != "NULL" } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  error "eco1: no clock gate above register $register"
}

# Find or make the routed block's flop of a patched register
proc block_flop { inst } {
  set register [register_name $inst]
  if { [info exists ::block_register($register)] } {
    return $::block_register($register)
  }
  set cell $::patched_master($inst)
  set stage 0
  foreach prefix $::synchronizer_prefixes {
    if { [string first $prefix $inst] == 0 } {
      set stage 1
    }
  }
  # Every new flop but a synchronizer stage becomes the scan twin at once.
  if { !$stage } {
    if { ![regexp {^DFF([HL])QNx(\d+)_ASAP7_75t_(\w+)$} $cell -> edge drive vt] } {
      error "eco1: new register $inst is $cell, which has no scan twin"
    }
    set cell SDF${edge}x${drive}_ASAP7_75t_$vt
  }
  set master [$::db findMaster $cell]
  if { $master == "NULL" } {
    error "eco1: cell $cell not found"
  }
  set flop [odb::dbInst_create $::block $master $inst]
  set ::block_register($register) $flop
  lappend ::added_cells $flop
  lappend ::new_flops [list $flop $inst $stage]
  set ::copied([pin_net patched $inst QN]) [output_net $flop QN]
  foreach {pin direction net} $::patched_pins($inst) {
    if { $direction != "OUTPUT" && $pin != "CLK" } {
      [$flop findITerm $pin] connect [copy_net $net]
    }
  }
  return $flop
}

# Copy the logic of a patched net into the routed block
# A net whose structure the released synthesis has as well is taken from the
# released gate of that name, when the routed block still holds it.
proc copy_net { net } {
  if { [info exists ::copied($net)] } {
    return $::copied($net)
  }
  if { ![info exists ::patched_driver($net)] } {
    error "eco1: net $net of the patched netlist has no driver"
  }
  lassign $::patched_driver($net) inst pin
  if { $inst == "port" } {
    set ::copied($net) [port_net $pin]
    return $::copied($net)
  }
  set cell $::patched_master($inst)
  set kind [cell_kind $cell]
  switch $kind {
    flop {
      set ::copied($net) [output_net [block_flop $inst] $pin]
      return $::copied($net)
    }
    macro {
      set ::copied($net) [output_net [$::block findInst $inst] $pin]
      return $::copied($net)
    }
    gate {
      error "eco1: net $net takes data from clock gate $inst"
    }
  }
  set prefix [module_prefix $inst]
  set number [net_structure patched $net]
  if { $kind == "logic" && [info exists ::release_by_structure($number)] } {
    foreach old $::release_by_structure($number) {
      lassign $::release_driver($old) old_inst old_pin
      set existing [$::block findInst $old_inst]
      if { $existing == "NULL" || [module_prefix $old_inst] != $prefix
        || [cell_function [[$existing getMaster] getName]] != [cell_function $::release_master($old_inst)] } {
        continue
      }
      set iterm [$existing findITerm $old_pin]
      if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
        continue
      }
      incr ::reused_gates
      set ::copied($net) [$iterm getNet]
      return $::copied($net)
    }
  }
  set master [$::db findMaster $cell]
  if { $master == "NULL" } {
    error "eco1: cell $cell not found"
  }
  set gate [odb::dbInst_create $::block $master "${prefix}eco1_gate[incr ::gate_count]"]
  lappend ::added_cells $gate
  foreach {name direction input} $::patched_pins($inst) {
    if { $direction == "OUTPUT" } {
      set ::copied($input) [output_net $gate $name]
    }
  }
  foreach {name direction input} $::patched_pins($inst) {
    if { $direction != "OUTPUT" } {
      [$gate findITerm $name] connect [copy_net $input]
      mark_changed [[$gate findITerm $name] getNet]
    }
  }
  return $::copied($net)
}

# Remove logic that drives nothing
# Each entry gives the swept gate's name, cell, box and orientation, so that
# its sites can be filled again once the new cells are placed.
proc sweep {} {
  set removed {}
  while { [llength $::sweep_nets] > 0 } {
    set net [$::block findNet [lindex $::sweep_nets end]]
    set ::sweep_nets [lrange $::sweep_nets 0 end-1]
    if { $net == "NULL" || [llength [$net getBTerms]] > 0 || [llength [signal_loads $net]] > 0 } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      if { [llength [$net getITerms]] == 0 } {
        odb::dbNet_destroy $net
      }
      continue
    }
    set inst [$driver getInst]
    if { [cell_kind [[$inst getMaster] getName]] ni {logic tieHI tieLO} } {
      continue
    }
    set inputs {}
    set outputs {}
    set loaded 0
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if { $other == "NULL" || [$other getSigType] in {POWER GROUND} } {
        continue
      }
      if { [$iterm isOutputSignal] } {
        lappend outputs $other
        if { [llength [$other getBTerms]] > 0 || [llength [signal_loads $other]] > 0 } {
          set loaded 1
        }
      } else {
        lappend inputs $other
      }
    }
    if { $loaded } {
      continue
    }
    set box [$inst getBBox]
    lappend removed [list [$inst getName] [[$inst getMaster] getName] \
      [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$inst getOrient]]
    odb::dbInst_destroy $inst
    foreach other $outputs {
      odb::dbNet_destroy $other
    }
    foreach other $inputs {
      mark_changed $other
      lappend ::sweep_nets [$other getName]
    }
  }
  return $removed
}
