# Partition outline

source $::env(FLOW_DIR)/common/floorplan_scan_cells.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum cells and macros as they will stand at global placement
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  # The floorplan step removes synthesis buffers
  if { $::env(REMOVE_ABC_BUFFERS) && [string match sg13g2_buf_* $name] } {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if { [dict exists $::scan_twins $name] && ![scan_excluded [$inst getName]] } {
    set twin [[ord::get_db] findMaster [dict get $::scan_twins $name]]
    set twin_area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    set scan_growth [expr {$scan_growth + $twin_area - $area}]
  }
}
# Timing-driven placement keeps its repairs, which add to the cells
set repair_growth [expr {($::env(PARTITION_REPAIR_GROWTH) - 1.0) * ($cell_area + $scan_growth)}]
set used [expr {$cell_area + $scan_growth + $repair_growth + $macro_area}]

# Solve (W - 2x)(H - 2y) = used / utilization with W = aspect * H, for margins x and y
set utilization [expr {$::env(PARTITION_UTILIZATION) / 100.0}]
set aspect $::env(PARTITION_ASPECT)
lassign $::env(PARTITION_MARGINS) margin_x margin_y
set core [expr {$used / $utilization}]
set b [expr {2.0 * ($aspect * $margin_y + $margin_x)}]
set c [expr {4.0 * $margin_x * $margin_y - $core}]
set height [expr {($b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]
set width [expr {$aspect * $height}]

# Snap the core to whole sites and rows
set site_width 0.48
set row_height 3.78
set core_width [expr {ceil(($width - 2 * $margin_x) / $site_width) * $site_width}]
set core_height [expr {ceil(($height - 2 * $margin_y) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

puts [format "Partition cells %.0f um2, scan %.0f um2, repair %.0f um2, macros %.0f um2" \
  $cell_area $scan_growth $repair_growth $macro_area]
puts [format "Partition die %.2f x %.2f um, core %.2f x %.2f um, %.1f%% utilization" \
  $die_width $die_height $core_width $core_height \
  [expr {100.0 * $used / ($core_width * $core_height)}]]

set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
