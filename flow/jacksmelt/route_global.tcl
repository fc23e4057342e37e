# Before global routing

source $::env(FLOW_DIR)/common/route_layers.tcl

# Give back Metal2 and Metal3 capacity at the top, where the fold logic under
# the fold RAMs and the west column overflowed for 60 extra iterations with the
# partition's reductions of 0.65 and 0.5 (run top-route-1).
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
source $::env(FLOW_DIR)/jacksmelt/route_antennas.tcl
