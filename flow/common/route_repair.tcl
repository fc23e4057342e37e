# Electrical repair after the timing repair

# Timing repair after global routing can merge loads beyond the fanout limit,
# so repair slew, capacitance and fanout once more and route the changes
global_route -start_incremental
estimate_parasitics -global_routing
repair_design_helper
source $::env(FLOW_DIR)/common/floorplan_ram_diodes.tcl
place_edge_diodes
global_connect
detailed_placement
follow_ram_diodes
global_route -end_incremental
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
