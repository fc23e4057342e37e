# Partition grid straps

source $::env(FLOW_DIR)/common/floorplan_grid_widen.tcl
widen_straps TopMetal1 $::env(STRAP_DRAWN_WIDTH) $::env(STRAP_WIDTH) 2.0

source $::env(FLOW_DIR)/common/floorplan_grid_check.tcl
