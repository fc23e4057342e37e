# Top macros

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set centre [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set site 0.48
set row 3.78

# Instances of a master, in the order of the index in their names
proc instances_of { master } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master } {
      set index 0
      regexp {([0-9]+)[^0-9]*$} [$inst getName] -> index
      lappend found [list $index $inst]
    }
  }
  return [lmap item [lsort -integer -index 0 $found] { lindex $item 1 }]
}

proc master_size { inst } {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Round down to a multiple of step counted from origin
proc snap { value origin step } {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

# Partitions as a 2x2 cluster in the south-east, mirrored copies on the east
# so that every partition's pins gather at the centre channel
source $::env(FLOW_DIR)/jacksmelt/floorplan_cluster.tcl
set partitions [instances_of $::env(PARTITION_MASTER)]
if { [llength $partitions] != 4 } {
  utl::error FLW 911 "Found [llength $partitions] partitions, expected 4"
}
set cluster [cluster_geometry]
set cluster_left [dict get $cluster left]
set cluster_bottom [dict get $cluster bottom]
set east [expr {$cluster_left + [dict get $cluster width] + [dict get $cluster channel_x]}]
set north [expr {$cluster_bottom + [dict get $cluster height] + [dict get $cluster channel_y]}]
set places [list \
  [list $cluster_left $cluster_bottom R0] [list $east $cluster_bottom MY] \
  [list $cluster_left $north R0] [list $east $north MY]]
foreach inst $partitions place $places {
  lassign $place x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

# Fold RAMs along the north edge as two abutting pairs either side of the
# die centre, pins down toward the fold engine
set folds [instances_of $::env(FOLD_RAM_MASTER)]
lassign [master_size [lindex $folds 0]] fold_width fold_height
set fold_bottom [snap [expr {$core_top - $fold_height}] $core_bottom $row]
set half_gap [expr {$::env(FOLD_RAM_GAP) / 2.0}]
set lefts [list \
  [expr {$centre - $half_gap - 2 * $fold_width}] [expr {$centre - $half_gap - $fold_width}] \
  [expr {$centre + $half_gap}] [expr {$centre + $half_gap + $fold_width}]]
foreach inst $folds x $lefts {
  place_macro -macro_name [$inst getName] -location [list $x $fold_bottom] -orientation R0 -exact
}

# Coefficient RAM in the west column above the keep-out, pins down toward
# the coefficient store
set coefficients [instances_of $::env(COEF_RAM_MASTER)]
set coef_bottom [snap [expr {$::env(KEEP_OUT) + $::env(COEF_RAM_LIFT)}] $core_bottom $row]
place_macro -macro_name [[lindex $coefficients 0] getName] \
  -location [list $core_left $coef_bottom] -orientation R0 -exact
