# Partition RAMs

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_height [expr {$core_top - $core_bottom}]
set row_height 3.78

proc find_macro { pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] && [string match $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 901 "Macro pattern $pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc macro_height { inst } {
  set master [$inst getMaster]
  return [expr {[$master getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap_row { y bottom row_height } {
  return [expr {$bottom + round(($y - $bottom) / $row_height) * $row_height}]
}

set history [find_macro $::env(MACRO_HISTORY)]
set delay [find_macro $::env(MACRO_FFT_DELAY)]
set weight [find_macro $::env(MACRO_WEIGHT)]

# Sample history at the south-west corner, pins up toward the filter
place_macro -macro_name [$history getName] -location [list $core_left $core_bottom] \
  -orientation MX

# FFT delay above the filter, pins up toward the FFT
set delay_bottom [snap_row [expr {$core_bottom + $::env(FFT_DELAY_ROW) * $core_height}] \
  $core_bottom $row_height]
place_macro -macro_name [$delay getName] -location [list $core_left $delay_bottom] \
  -orientation MX

# Weights at the north edge, pins down toward the weight stage
set weight_rows [expr {floor(($core_height - [macro_height $weight]) / $row_height)}]
set weight_bottom [expr {$core_bottom + $weight_rows * $row_height}]
place_macro -macro_name [$weight getName] -location [list $core_left $weight_bottom] \
  -orientation R0
