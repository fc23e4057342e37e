# Top repair on the routed database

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

# Electrical and timing repair on the sign-off parasitics
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.1 -repair_tns 100
repair_timing -hold -hold_margin 0.1
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
