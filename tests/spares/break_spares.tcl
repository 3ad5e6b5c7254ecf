# Spare cells broken for the floorplan check

read_db $::env(SPARES_DB)
set block [ord::get_db_block]
set region $::env(SPARES_REGION)

# Collect the spares of the region
set members {}
foreach inst [$block getInsts] {
  if { [string match spare_${region}_* [$inst getName]] } {
    lappend members $inst
  }
}
if { [llength $members] == 0 } {
  error "break spares: no spare cell of region $region in $::env(SPARES_DB)"
}

switch $::env(SPARES_CASE) {
  region {
    # Remove every spare of the region and its tie nets
    foreach inst $members {
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
    }
    set nets 0
    foreach net [$block getNets] {
      if { [string match spare_${region}_* [$net getName]] } {
        odb::dbNet_destroy $net
        incr nets
      }
    }
    puts "break spares: [llength $members] spare cells and $nets tie nets of region $region removed"
  }
  detached {
    # Cut one gate input and take one cell out of its group
    set gate ""
    foreach inst $members {
      if { [string match NAND2* [[$inst getMaster] getName]] } {
        set gate $inst
        break
      }
    }
    if { $gate == "" } {
      error "break spares: no spare NAND2 in region $region"
    }
    $gate setDoNotTouch 0
    [$gate findITerm A] disconnect
    set moved [lindex $members end]
    if { [$moved getGroup] != "NULL" } {
      [$moved getGroup] removeInst $moved
    } else {
      [$block findGroup MSAA] addInst $moved
    }
    puts "break spares: [$gate getName]/A cut, [$moved getName] moved across group MSAA"
  }
  default {
    error "break spares: unknown case $::env(SPARES_CASE)"
  }
}

write_db $::env(SPARES_COPY)
puts "break spares: wrote $::env(SPARES_COPY)"
