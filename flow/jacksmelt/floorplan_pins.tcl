# Top pins

source $::env(FLOW_DIR)/common/floorplan_pin_rows.tcl
source $::env(FLOW_DIR)/jacksmelt/floorplan_cluster.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_centre [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set cluster [cluster_geometry]

# Sort ports by the edge the plan gives them
set sides {adc {} clock {} stream {} west {} east {}}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$bterm getName]
  foreach side {adc clock stream west east} {
    if { [matches_any $::env(PINS_[string toupper $side]) $name] } {
      dict lappend sides $side $name
      break
    }
  }
}

# Centre a row of pins, two tracks apart, on a coordinate
proc centred_row { edge names centre layer } {
  set first [expr {[pin_track $edge $centre] + [llength $names]}]
  place_pin_row $edge [list [sort_pins $names]] $first -2 0 $layer
}

# ADC lanes at the foot of the centre channel, where the converters abut
centred_row south [dict get $sides adc] [dict get $cluster centre] Metal4

# Sample clock just east of the keep-out
set clock_x [expr {$::env(KEEP_OUT) + $::env(CLOCK_PIN_OFFSET)}]
place_pin_row south [list [dict get $sides clock]] [pin_track south $clock_x] 2 0 Metal4

# Stream at the north centre, in the gap between the fold RAM pairs
centred_row north [dict get $sides stream] $die_centre Metal4

# Ring and station inputs on the west edge above the keep-out
set west_y [expr {$::env(KEEP_OUT) + $::env(WEST_PIN_OFFSET)}]
place_pin_row west [list [sort_pins [dict get $sides west]]] [pin_track west $west_y] 2 0 Metal3

# Test ports on the east edge at the mouth of the channel between the partition rows
set middle [expr {[dict get $cluster bottom] + [dict get $cluster height] + \
  [dict get $cluster channel_y] / 2.0}]
centred_row east [dict get $sides east] $middle Metal3
