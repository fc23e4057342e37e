# Register drivers for long wires

# Buffer the far loads of every register output that reaches 800 um
# The weight broadcast leaves the register file in the west column for the
# partitions' pins in the centre channel. Placement counted its wire straight
# across u_chan2, the router took it round the partition, and the register
# drove 625 fF against its 600 fF limit (signoff-top-5). A strong buffer beside
# the register takes the far loads. Scan data pins are left out, because the
# chains are stitched by location.
set block [ord::get_db_block]
set reach_limit [expr { 800.0 * [$block getDbUnitsPerMicron] }]
set far_limit [expr { 400.0 * [$block getDbUnitsPerMicron] }]
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isSequential] || ![string match *sdfrbpq* [$master getName]] } {
    continue
  }
  lassign [$inst getLocation] x y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isOutputSignal] || $net eq "NULL" } {
      continue
    }
    set reach 0
    set far {}
    foreach load [$net getITerms] {
      if { [$load getInst] eq $inst || [[$load getMTerm] getName] eq "SCD" } {
        continue
      }
      lassign [[$load getInst] getLocation] load_x load_y
      set distance [expr { abs($load_x - $x) + abs($load_y - $y) }]
      set reach [expr { max($reach, $distance) }]
      if { $distance > $far_limit } {
        lappend far [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
      }
    }
    if { $reach < $reach_limit || ![llength $far] } {
      continue
    }
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $far -buffer_name long_wire_driver \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    incr count
  }
}
puts "Register outputs reaching 800 um: $count buffered beside the register"
