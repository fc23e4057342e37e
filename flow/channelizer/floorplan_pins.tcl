# Partition pins

source $::env(FLOW_DIR)/common/floorplan_pin_rows.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]

# Sort ports by edge and role
set south {}
set outputs {}
set test {}
set controls {}
set buses {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$bterm getName]
  if { [matches_any $::env(PINS_SOUTH) $name] } {
    lappend south $name
  } elseif { [matches_any $::env(PINS_TEST) $name] } {
    lappend test $name
  } elseif { [$bterm getIoType] eq "OUTPUT" } {
    lappend outputs $name
  } elseif { [pin_bus $name] eq $name } {
    lappend controls $name
  } else {
    lappend buses $name
  }
}

# Gather everything at the east corner, which faces the top's centre channel
set corner_track [pin_track north [expr {$die_width - $::env(PIN_CORNER_OFFSET)}]]
set groups [list [sort_pins $outputs] [sort_pins $test] [sort_pins $controls] [sort_pins $buses]]
place_pin_row north $groups $corner_track -2 8 Metal4
place_pin_row south [list [sort_pins $south]] $corner_track -2 8 Metal4
