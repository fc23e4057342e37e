# Abstract views of one corner

source $::env(SCRIPTS_DIR)/load.tcl
set stem $::env(ABSTRACT_SOURCE)
set corner $::env(CORNERS)
lassign [find_sdc_file $stem.odb] stage sdc_file

# Drop the ports' driving cells, which the timing model would fold into every arc
set source [open $sdc_file]
set constraints [open $::env(RESULTS_DIR)/abstract_${stem}.sdc w]
foreach line [split [read $source] "\n"] {
  if { ![string match *set_driving_cell* $line] } {
    puts $constraints $line
  }
}
close $source
close $constraints

load_design $stem.odb abstract_${stem}.sdc
if { $stage >= 6 && [file exists $::env(RESULTS_DIR)/$stem.spef] } {
  read_spef $::env(RESULTS_DIR)/$stem.spef
} else {
  estimate_parasitics -placement
}
# Before the flow builds the tree, build one here for the model only, else
# the model would give the unbuffered clock net as the insertion delay
if { $stage < 4 } {
  set_dont_use $::env(DONT_USE_CELLS)
  clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE)
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# The top adds its own source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner \
  $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME).lef
