# After global placement

source $::env(FLOW_DIR)/common/place_stitch.tcl
source $::env(FLOW_DIR)/common/place_checks.tcl
