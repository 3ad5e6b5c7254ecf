# UPF read check

# Load the netlist with its hierarchy
set platform $::env(FLOW_HOME)/platforms/asap7
set netlist $::env(UPF_NETLIST)
set upf_file $::env(UPF_FILE)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_128x64} {
    read_lef $platform/lef/$macro.lef
}

set library $platform/lib/NLDM
suppress_message STA 1212
foreach file [glob $library/asap7sc7p5t_*_RVT_TT_*.lib*] {
    if {![string match *FAKE* $file]} { read_liberty $file }
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_128x64} {
    read_liberty $library/$macro.lib
}
read_verilog $netlist
link_design -hier tbu
puts "check_upf: read $netlist"

set problems {}
proc problem {message} {
    lappend ::problems $message
    puts "check_upf: $message"
}

# Stand in for the 1801 commands that OpenROAD does not implement
# Each records its objects and reports a reference to one that was never created.
set supply_ports {}
set supply_nets {}
set port_states {}
set pst_supplies {}
set clamp_elements {}
set element_strategies {}

proc upf_version {version} {
    puts "check_upf: UPF $version"
}

proc create_supply_port {name} {
    lappend ::supply_ports $name
}

proc create_supply_net {name} {
    lappend ::supply_nets $name
}

proc connect_supply_net {net args} {
    if {$net ni $::supply_nets} { problem "connect_supply_net: no supply net $net" }
    foreach port [dict get $args -ports] {
        if {$port ni $::supply_ports} { problem "connect_supply_net: no supply port $port" }
    }
}

proc set_domain_supply_net {domain args} {
    if {[domain_missing $domain]} { problem "set_domain_supply_net: no power domain $domain" }
    foreach {option net} $args {
        if {$net ni $::supply_nets} { problem "set_domain_supply_net: no supply net $net" }
    }
}

proc add_port_state {port args} {
    if {$port ni $::supply_ports} { problem "add_port_state: no supply port $port" }
    foreach {option state} $args {
        dict lappend ::port_states $port [lindex $state 0]
    }
}

proc create_pst {name args} {
    dict set ::pst_supplies $name [dict get $args -supplies]
}

proc add_pst_state {state args} {
    set table [dict get $args -pst]
    set states [dict get $args -state]
    if {![dict exists $::pst_supplies $table]} {
        problem "add_pst_state: no power state table $table"
        return
    }
    set supplies [dict get $::pst_supplies $table]
    if {[llength $supplies] != [llength $states]} { problem "add_pst_state $state: [llength $states] states for [llength $supplies] supplies" }
    foreach supply $supplies value $states {
        if {![dict exists $::port_states $supply] || $value ni [dict get $::port_states $supply]} {
            problem "add_pst_state $state: $supply has no state $value"
        }
    }
    puts "check_upf: power state $state: [join $states { }]"
}

proc domain_missing {name} {
    foreach domain [[ord::get_db_block] getPowerDomains] {
        if {[$domain getName] eq $name} { return 0 }
    }
    return 1
}

# Take -elements out of set_isolation, which OpenROAD does not accept
rename set_isolation openroad_set_isolation
proc set_isolation {name args} {
    set index [lsearch -exact $args -elements]
    if {$index >= 0} {
        set elements [lindex $args [expr {$index + 1}]]
        set args [lreplace $args $index [expr {$index + 1}]]
        set clamp_value [lindex $args [expr {[lsearch -exact $args -clamp_value] + 1}]]
        foreach element $elements { dict set ::clamp_elements $element $clamp_value }
        lappend ::element_strategies $name
    }
    openroad_set_isolation $name {*}$args
}

# Read the power intent
read_upf -file $upf_file
puts "check_upf: read $upf_file"

# Check the domains against the netlist
set domain_instances {}
foreach domain [[ord::get_db_block] getPowerDomains] {
    foreach element [$domain getElements] {
        if {$element eq "."} continue
        if {[llength [get_cells -quiet $element]] != 1} {
            problem "domain [$domain getName]: no instance $element"
        }
        lappend domain_instances $element
    }
}

# Check each isolation strategy
set default_clamp {}
foreach isolation [[ord::get_db_block] getIsolations] {
    set signal [$isolation getIsolationSignal]
    if {[llength [get_pins -quiet $signal]] + [llength [get_nets -quiet $signal]] == 0} {
        problem "isolation [$isolation getName]: no pin or net $signal"
    }
    if {[$isolation getLocation] ne "parent"} {
        problem "isolation [$isolation getName]: location [$isolation getLocation], expected parent"
    }
    if {[$isolation getName] ni $element_strategies} {
        set default_clamp [$isolation getClampValue]
    }
}

# Compare every domain output with the gate that clamps it
# An AND gate holds its output at 0 and an OR gate at 1.
set compared 0
foreach instance $domain_instances {
    foreach pin [get_pins $instance/* -filter "direction == output"] {
        incr compared
        set name [get_full_name $pin]
        set gates {}
        foreach cell [get_fanout -from $pin -flat -levels 1 -only_cells] {
            lappend gates [get_property $cell ref_name]
        }
        if {[llength $gates] != 1} {
            problem "$name drives [llength $gates] cells ([join $gates {, }]), expected one clamp gate"
            continue
        }
        switch -glob [lindex $gates 0] {
            AND2* { set gate_value 0 }
            OR2* { set gate_value 1 }
            default {
                problem "$name drives [lindex $gates 0], not a clamp gate"
                continue
            }
        }
        set port [regsub {\[[0-9]+\]$} $name {}]
        set upf_value $default_clamp
        foreach element [list $port $name] {
            if {[dict exists $clamp_elements $element]} { set upf_value [dict get $clamp_elements $element] }
        }
        if {$upf_value ne $gate_value} {
            problem "$name is clamped to $gate_value by [lindex $gates 0], the UPF says $upf_value"
        }
    }
}

puts "check_upf: $compared domain outputs compared with their clamp gates"
if {$compared == 0} { problem "no domain output found to compare" }

# Check the named strategy elements
foreach element [dict keys $clamp_elements] {
    if {[llength [get_pins -quiet [list $element $element\[*\]]]] == 0} {
        problem "isolation element $element is no pin"
    }
}

# Report
if {[llength $problems]} {
    puts "check_upf: FAIL, [llength $problems] problems"
    exit 1
}
puts "check_upf: PASS"
