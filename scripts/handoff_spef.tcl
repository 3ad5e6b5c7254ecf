# Hand-off SPEF against the netlist

set session handoff_spef
set started [clock seconds]
source [file join [file dirname [info script]] handoff_session.tcl]

set out [setting HANDOFF_OUT]
set corner [setting HANDOFF_CORNER]
set session "handoff_spef: $corner"
source [file join $out work facts.tcl]
set spef [file join $out tbu_$corner.spef]
if {![file exists $spef]} {
  fail "no file $spef"
}

# Compare the header and the ports with the block
set handle [open $spef]
set design ""
set ports {}
set part header
while {[gets $handle line] >= 0} {
  if {$part == "header" && [regexp {^\*DESIGN\s+"?([^"\s]+)"?} $line -> design]} {
    continue
  }
  if {[regexp {^\*PORTS} $line]} {
    set part ports
    continue
  }
  if {$part == "ports"} {
    if {[regexp {^\*D_NET} $line]} {
      break
    }
    if {[regexp {^(\S+)\s+[IOB]} $line -> name]} {
      lappend ports $name
    }
  }
}
close $handle
if {$design != "tbu"} {
  fail "$spef is for design '$design'"
}
set wrong {}
foreach name [lsort [dict keys $facts(signal_ports)]] {
  if {$name ni $ports} {
    lappend wrong "$name missing"
  }
}
foreach name $ports {
  if {![dict exists $facts(signal_ports) $name]} {
    lappend wrong "$name not a port of the block"
  }
}
if {[llength $wrong] > 0} {
  fail "$spef lists [llength $ports] ports for [dict size $facts(signal_ports)], [lrange $wrong 0 9]"
}
progress "design tbu, [llength $ports] ports"

# Annotate the netlist as the top's flat timing reads it
foreach library [setting HANDOFF_LIBS] {
  read_liberty $library
}
read_verilog [file join $out tbu.v]
link_design tbu
read_spef $spef

# Check that every loaded net has its parasitics
# Unused inputs and unused macro outputs drive nothing, so they have no
# parasitics and are left out.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.} \
    $annotation -> listed listing partial]} {
  fail "cannot read the report of report_parasitic_annotation"
}
set loaded {}
set unloaded 0
foreach line [split $listing "\n"] {
  set name [string trim $line]
  if {$name == ""} {
    continue
  }
  if {[get_ports -quiet $name] != ""} {
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  }
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend loaded $name
  } else {
    incr unloaded
  }
}
if {[llength $loaded] > 0 || $partial > 0} {
  fail "[llength $loaded] loaded drivers of tbu.v have no parasitics and $partial only some, such as [lrange $loaded 0 4]"
}
progress "PASS every loaded net of tbu.v has parasitics, $unloaded unloaded drivers left out"
