# Before global routing

source $::env(FLOW_DIR)/common/route_global.tcl

# Give back Metal2 and Metal3 capacity at the top, where the fold logic under
# the fold RAMs and the west column overflowed for 60 extra iterations with the
# partition's reductions of 0.65 and 0.5 (run top-route-1).
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3

# Clock nets on Metal4 and Metal5
# Some tree wires run round a partition, and on Metal2 and Metal3 (1.5 to
# 2.5 ohm/um against 0.7) their delay spread the register clocks by 2.2 ns
# at global routing against 1.2 ns on the upper pair (trial grt-1).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5
