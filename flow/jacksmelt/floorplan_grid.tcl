# Top power grid

source $::env(FLOW_DIR)/common/floorplan_supplies.tcl

# Cell rails under TopMetal1 upright and TopMetal2 across
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(TOP_STRAP_WIDTH) \
  -pitch $::env(TOP_STRAP_PITCH) -offset 20.0 -spacing $::env(TOP_STRAP_SPACING)
add_pdn_stripe -grid core -layer TopMetal2 -width $::env(TOP_STRAP_WIDTH) \
  -pitch $::env(TOP_STRAP_PITCH) -offset 20.0 -spacing $::env(TOP_STRAP_SPACING)

# Wide TopMetal1 pairs in the centre channel and the east margin, which carry
# the current from the taps down to the middle of the die
source $::env(FLOW_DIR)/jacksmelt/floorplan_cluster.tcl
set cluster [cluster_geometry]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_right [expr {[[$block getCoreArea] xMax] / double($dbu)}]
set cluster_right [expr {[dict get $cluster left] + 2 * [dict get $cluster width] + \
  [dict get $cluster channel_x]}]
set ::trunks [list \
  [list [dict get $cluster centre] $::env(CHANNEL_STRAP_WIDTH)] \
  [list [expr {($cluster_right + $core_right) / 2.0}] $::env(MARGIN_STRAP_WIDTH)]]
foreach trunk $::trunks {
  lassign $trunk centre width
  set spacing $::env(TRUNK_SPACING)
  add_pdn_stripe -grid core -layer TopMetal1 -width $width -spacing $spacing \
    -offset [expr {$centre - $core_left - $width - $spacing / 2.0}] \
    -pitch [expr {4.0 * ($width + $spacing)}] -number_of_straps 1
}

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Partitions, whose supply pins are their TopMetal1 straps
define_pdn_grid -name partitions -macro -cells $::env(PARTITION_MASTER) -voltage_domains CORE
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# Metal5 straps across the SRAMs' upright Metal4 supply pins
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_*} -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0 -spacing 8.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
