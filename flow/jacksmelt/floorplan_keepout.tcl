# PLL keep-out

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set size [expr {int(round($::env(KEEP_OUT) * $dbu))}]

# Keep cells out
odb::dbBlockage_create $block 0 0 $size $size

# Keep metal out on every layer
foreach layer [[ord::get_db_tech] getLayers] {
  if { [$layer getType] in {ROUTING CUT} } {
    odb::dbObstruction_create $block $layer 0 0 $size $size
  }
}

source $::env(FLOW_DIR)/common/floorplan_scan.tcl
