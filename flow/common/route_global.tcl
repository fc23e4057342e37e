# Before global routing

source $::env(FLOW_DIR)/common/route_layers.tcl
source $::env(FLOW_DIR)/common/floorplan_ram_diodes.tcl
place_edge_diodes
global_connect
detailed_placement
