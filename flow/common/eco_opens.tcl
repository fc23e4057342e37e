# Route again the nets that extraction leaves open

source $::env(SCRIPTS_DIR)/load.tcl
set out $::env(ECO_OPENS_DIR)
file mkdir $out
set list $out/open_nets.txt
exec python3 $::env(FLOW_DIR)/common/eco_opens.py $::env(RESULTS_DIR)/6_final.spef $list >@ stdout

set file [open $list]
set names [split [string trim [read $file]] "\n"]
close $file
foreach name {6_final.sdc 1_2_yosys.v} {
  file copy -force $::env(RESULTS_DIR)/$name $out/$name
}
if { [llength $names] == 0 } {
  file copy -force $::env(RESULTS_DIR)/6_final.odb $out/6_final.odb
  puts "ECO opens: none"
} else {
  load_design 6_final.odb 6_final.sdc
  set block [ord::get_db_block]
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      error "ECO opens: net $name not found"
    }
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_opens_drc.rpt -droute_end_iter 64 -verbose 1
  if { ![design_is_routed] } {
    error "ECO opens: the design has unrouted nets"
  }
  puts "ECO opens: [llength $names] nets routed again"
  write_db $out/6_final.odb
}
