# Scan flop replacement

source $::env(FLOW_DIR)/common/floorplan_scan_cells.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# Shift enable net
set enable_port [$block findBTerm $::env(SCAN_ENABLE)]
set enable [$enable_port getNet]
if { $enable eq "NULL" } {
  set enable [odb::dbNet_create $block $::env(SCAN_ENABLE)]
  $enable_port connect $enable
}

# Collect the flops first, since the loop below replaces instances
set flops {}
foreach inst [$block getInsts] {
  if { [dict exists $::scan_twins [[$inst getMaster] getName]] &&
       ![scan_excluded [$inst getName]] } {
    lappend flops $inst
  }
}

# Swap each flop for its scan twin, keeping name and nets
foreach inst $flops {
  set name [$inst getName]
  set twin [$db findMaster [dict get $::scan_twins [[$inst getMaster] getName]]]
  set scan [odb::dbInst_create $block $twin "${name}__scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" } {
      [$scan findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan findITerm SCE] connect $enable
  odb::dbInst_destroy $inst
  $scan rename $name
}

puts "Scan: replaced [llength $flops] flops with scan flops"
