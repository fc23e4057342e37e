# Clock balance and timing repair after the tree

source $::env(FLOW_DIR)/jacksmelt/cts_balance.tcl
source $::env(FLOW_DIR)/jacksmelt/cts_drivers.tcl
source $::env(FLOW_DIR)/common/cts_repair.tcl
