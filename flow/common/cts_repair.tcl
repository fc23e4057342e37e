# Timing repair on the built tree

# Port budgets count from the mean clock arrival, so read the constraints
# again now that the tree exists
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
source $::env(FLOW_DIR)/common/floorplan_ram_diodes.tcl
follow_ram_diodes
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
