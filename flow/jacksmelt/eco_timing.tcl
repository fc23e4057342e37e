# Top repair on the routed database

set block [ord::get_db_block]

proc place_beside { inst } {
  lassign [$inst getLocation] x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Scan port budgets of the partition groups
# The flow times every scan input against tck at the core tree's mean
# arrival. In shift each partition group's inputs count from that group's
# own shift clock at the partition's test clock pin, as the shift mode's
# constraints give them, so add those budgets for the hold repair to meet.
for {set group 1} {$group < 5} {incr group} {
  set partition [format u_chan%d [expr { $group - 1 }]]
  set inputs {}
  for {set bit [expr { 4 * $group }]} {$bit < 4 * $group + 4} {incr bit} {
    lappend inputs "scan_in\[$bit\]"
  }
  set reference [list -clock shift_clk$group -reference_pin [get_pins $partition/test_clk]]
  set_input_delay {*}$reference -max 20.0 -add_delay [get_ports $inputs]
  set_input_delay {*}$reference -min 0.0 -add_delay [get_ports $inputs]
}

# Drive each partition's test clock wire
# The last delay cell of the balance chain stands beside the group mux and
# drove the wire to the partition with a 3.2 ns slew. A strong buffer at the
# same place takes the wire over.
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] || ![string match u_chan* [$inst getName]] } {
    continue
  }
  set net [[$inst findITerm test_clk] getNet]
  set driver [[$net getFirstOutput] getInst]
  insert_buffer -buffer_cell sg13g2_buf_16 -net [$net getName] \
    -location [place_beside $driver] -buffer_name [$inst getName]_test_clk_driver
  puts "ECO: [$inst getName] test clock driven by a buffer beside [$driver getName]"
}

# Drive long RAM clock wires
# Each RAM's clock gate stands with its register tree, and the coefficient
# RAM's wire from there broke the macro's 0.6 ns slew limit.
foreach inst [$block getInsts] {
  if { ![string match RM_IHPSG13_* [[$inst getMaster] getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { ![$iterm isClocked] || [$iterm getNet] eq "NULL" } {
      continue
    }
    set net [$iterm getNet]
    set driver [[$net getFirstOutput] getInst]
    lassign [$iterm getAvgXY] found pin_x pin_y
    lassign [$driver getLocation] x y
    set distance [expr { abs($pin_x - $x) + abs($pin_y - $y) }]
    if { $distance > 100 * [$block getDbUnitsPerMicron] } {
      insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] \
        -location [place_beside $driver] -buffer_name [$inst getName]_clock_driver
      puts [format "ECO: %s clock wire of %.0f um driven by a buffer" [$inst getName] \
        [ord::dbu_to_microns $distance]]
    }
  }
}

# Electrical and timing repair on the sign-off parasitics
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.1 -repair_tns 100
repair_timing -hold -hold_margin 0.1
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
