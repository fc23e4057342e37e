# Timing ECO on a routed database

source $::env(SCRIPTS_DIR)/load.tcl

# Load the routed database
set source_dir $::env(ECO_SOURCE_DIR)
foreach name {6_final.odb 6_final.sdc 1_2_yosys.v} {
  file copy -force $source_dir/$name $::env(RESULTS_DIR)/eco_source_$name
}
load_design eco_source_6_final.odb eco_source_6_final.sdc
set block [ord::get_db_block]

# Read the sign-off parasitics of each corner
foreach {corner spef} $::env(ECO_SPEF) {
  log_cmd read_spef -corner $corner $spef
}
puts "ECO: timing before the changes, sign-off parasitics"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3

# Clear the rows for legalization
remove_fillers
source $::env(FASTROUTE_TCL)
log_cmd global_route -start_incremental

# Record every instance before the changes
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Apply the changes of this level
foreach edits $::env(ECO_EDITS) {
  puts "ECO: $edits"
  source $edits
}

# Diodes beside the gates at the blocks' edges, new ones among the touched
source $::env(FLOW_DIR)/common/floorplan_ram_diodes.tcl
set edge_nets [place_edge_diodes]

# Find the new, resized and moved instances
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if { ![dict exists $before $name] || [dict get $before $name] ne $now } {
    lappend touched $inst
  }
}
puts "ECO: [llength $touched] instances new, resized or moved"

# Legalize the touched cells only
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $touched $inst] < 0 } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $touched {
  lassign [$inst getLocation] x y
  puts [format "ECO: %s %s at (%.2f, %.2f)" [$inst getName] [[$inst getMaster] getName] \
    [expr { $x / 1000.0 }] [expr { $y / 1000.0 }]]
}

# Unroute the nets of the touched cells and of the diodes joined again
set nets {}
foreach net [concat $edge_nets [follow_ram_diodes]] {
  if { [lsearch -exact $nets $net] < 0 } {
    lappend nets $net
  }
}
foreach inst $touched {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [lsearch -exact $nets $net] < 0 } {
      lappend nets $net
    }
  }
}
foreach net $nets {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [llength $nets] nets to route again"

# Route the changed nets
log_cmd global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -droute_end_iter 64 -verbose 1]
log_cmd detailed_route {*}$route_args

# Repair antennas, each round routed again
set rounds 0
while { [check_antennas] && $rounds < 3 } {
  repair_antennas
  log_cmd detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if { ![design_is_routed] } {
  error "ECO: the design has unrouted nets"
}

# Checks of this level on the routed result
foreach check [lsort [info procs eco_routed_*]] {
  $check
}

# Fill the rows and connect the new cells
log_cmd filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Write the database for the final report
log_cmd write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/eco_source_6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/eco_source_6_final.sdc $::env(RESULTS_DIR)/6_final.sdc
file copy -force $::env(RESULTS_DIR)/eco_source_1_2_yosys.v $::env(RESULTS_DIR)/1_2_yosys.v
puts "ECO: wrote 6_1_fill.odb"
