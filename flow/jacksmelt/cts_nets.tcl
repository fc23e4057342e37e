# Sample clock tree

source $::env(FLOW_DIR)/jacksmelt/cts_settings.tcl

# Drive the core clock tree's root
# The drive-1 mux fed 1,000 um of tree wire with 1 ns of delay.
replace_cell [get_cells u_test_clocks.u_core_mux.u_cell] sg13g2_mux2_2

# The ring and test clock trees are already built (cts_side.tcl), so the tree
# builder sees the sample clock alone.
delete_clock [get_clocks {ring_clk tck}]
