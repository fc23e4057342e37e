# Sample clock tree

source $::env(FLOW_DIR)/jacksmelt/cts_settings.tcl

# Drive the core clock tree's root
# The drive-1 mux fed 1,000 um of tree wire with 1 ns of delay.
replace_cell [get_cells u_test_clocks.u_core_mux.u_cell] sg13g2_mux2_2

# Drive group 0's clock mux
# It drives 317 fF of wire to the ring and core muxes. Sized in the ECO, the
# drive-2 mux moved group 0 0.43 ns earlier in capture after the ECO's hold
# repair and reroute, and a coefficient input of partition 0 missed hold by
# 0.003 ns at sign-off (run rel7). Sized here, the tree's capture balance and
# every later repair see it.
replace_cell [get_cells {u_test_clocks.g_group\[0\].u_group_mux.u_cell}] sg13g2_mux2_2

# The ring and test clock trees are already built (cts_side.tcl), so the tree
# builder sees the sample clock alone.
delete_clock [get_clocks {ring_clk tck}]
