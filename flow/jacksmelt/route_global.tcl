# Before global routing

source $::env(FLOW_DIR)/common/route_layers.tcl
source $::env(FLOW_DIR)/jacksmelt/route_antennas.tcl
