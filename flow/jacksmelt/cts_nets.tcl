# Sample clock tree

# The ring and test clock trees are already built (cts_side.tcl), so the tree
# builder sees the sample clock alone.
delete_clock [get_clocks {ring_clk tck}]
