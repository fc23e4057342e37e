# Global routing capacity

# Keep the lower layers free for pin access, which halves detailed routing
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Block Metal4 over the SRAMs. Their obstructions leave gaps on Metal4 that the
# global router counted but the detailed router could not use, so nets that
# crossed a RAM were detoured by up to 800 um after the last timing repair.
set block [ord::get_db_block]
set metal4 [[ord::get_db_tech] findLayer Metal4]
foreach inst [$block getInsts] {
  if { [string match RM_IHPSG13_* [[$inst getMaster] getName]] } {
    set box [$inst getBBox]
    odb::dbObstruction_create $block $metal4 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
