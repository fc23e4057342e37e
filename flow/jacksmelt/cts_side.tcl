# Ring and test clock trees

# The tree builder crashes when it builds the ring clock in the same call as
# the sample clock (signal 11 in cloneClockGaters), or when the test clock
# reaches a ring tree built earlier through the ring clock mux. So the ring
# tree is built here on its own, the test clock net in a second session, and
# the sample clock by the flow's own step with both of these clocks removed.
source $::env(SCRIPTS_DIR)/load.tcl
set side $::env(CTS_SIDE)
if { $side eq "ring" } {
  load_design 3_5_place_dp.odb 3_place.sdc
} else {
  load_design 4_0_ring.odb 3_place.sdc
}
source $::env(FLOW_DIR)/jacksmelt/cts_settings.tcl
set_dont_use $::env(DONT_USE_CELLS)
repair_clock_inverters

# Ring clock, with its gated branch balanced
if { $side eq "ring" } {
  delete_clock [get_clocks {clk tck}]
  clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
}

# Test clock net only, as far as the shift gates and clock muxes
# Dummy loads crash the tree builder on this net (signal 11 in placeDummyCell),
# its long-wire repair would buffer the sample clock's unbuilt nets, and
# balancing against the trees behind the muxes strung 863 delay buffers.
if { $side eq "test" } {
  delete_clock [get_clocks {clk ring_clk}]
  clock_tree_synthesis -sink_clustering_enable \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -clk_nets tck -dont_use_dummy_load \
    -no_insertion_delay
}

# Rename the dummy loads
# Each session numbers them from clkload0, and a name that is taken crashes
# the next session's tree builder (signal 11 in placeDummyCell).
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if { [string match clkload* $name] } {
    $inst rename ${side}_$name
  }
}

# Legalize the new buffers
estimate_parasitics -placement
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
if { $side eq "ring" } {
  orfs_write_db $::env(RESULTS_DIR)/4_0_ring.odb
} else {
  orfs_write_db $::env(RESULTS_DIR)/3_place.odb
}
