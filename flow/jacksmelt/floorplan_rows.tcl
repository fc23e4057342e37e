# Rows around macros and the keep-out

cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# Start the rows beside the keep-out east of it, so that neither cells, fill
# nor cell rails enter it
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set size [expr {int(round($::env(KEEP_OUT) * $dbu))}]
set rows [$block getRows]
foreach row $rows {
  set box [$row getBBox]
  if { [$box yMin] >= $size || [$box xMin] >= $size } {
    continue
  }
  set site [$row getSite]
  set width [$site getWidth]
  set name [$row getName]
  lassign [$row getOrigin] x y
  set skip [expr {($size - $x + $width - 1) / $width}]
  set sites [expr {[$row getSiteCount] - $skip}]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if { $sites > 0 } {
    odb::dbRow_create $block $name $site [expr {$x + $skip * $width}] $y $orient HORIZONTAL \
      $sites $width
  }
}

source $::env(FLOW_DIR)/common/floorplan_ram_diodes.tcl
place_ram_diodes
