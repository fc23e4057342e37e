# After global routing

source $::env(FLOW_DIR)/common/route_repair.tcl

# Repair setup once more without merging loads
# The electrical repair above leaves its new buffers untimed. One of them, a
# drive-1 fanout buffer, fed the fold engine's clock gate enable, which then
# missed by 1.0 ns after routing (top-route-6). Sizing and new buffers cannot
# break the fanout limit again, removing buffers or cloning gates can.
global_route -start_incremental
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.05 -skip_buffer_removal -skip_gate_cloning \
  -repair_tns $::env(TNS_END_PERCENT) -verbose
place_edge_diodes
global_connect
detailed_placement
follow_ram_diodes
global_route -end_incremental

# Sample clock leaves on the global routes, last
# The resizer's commands stop with EST-0104 after the trim's database edits
# (trial route-trim-1), so the hold that the trim breaks is left to the ECO's
# hold repair on the sign-off parasitics.
source $::env(FLOW_DIR)/jacksmelt/route_clock_trim.tcl
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
