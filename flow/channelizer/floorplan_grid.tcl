# Partition power grid

source $::env(FLOW_DIR)/common/floorplan_supplies.tcl

# Cell rails fed from TopMetal1 straps, which are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(STRAP_DRAWN_WIDTH) -pitch 60.0 \
  -offset 15.0 -spacing [expr {30.0 - $::env(STRAP_DRAWN_WIDTH)}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Metal5 straps across the SRAMs' upright Metal4 supply pins
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_*} -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0 -spacing 8.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
