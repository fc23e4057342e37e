# After global placement

source $::env(FLOW_DIR)/common/place_stitch.tcl
source $::env(FLOW_DIR)/common/place_checks.tcl

# RAM diodes after the placer's repair
source $::env(FLOW_DIR)/common/floorplan_ram_diodes.tcl
follow_ram_diodes
