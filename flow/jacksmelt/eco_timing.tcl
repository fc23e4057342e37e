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

# Changes ahead of the repair, whose hold repair then covers them
# Group 0's clock mux drives 317 fF of wire to the ring and core muxes; the
# drive-2 mux moves group 0 earlier in capture, which the hold repair below
# meets with data delays (signoff-top-6 made the swap after the repair).
replace_cell [get_cells {u_test_clocks.g_group\[0\].u_group_mux.u_cell}] sg13g2_mux2_2

# Scan outputs behind loaded delay cells
# The shift hold delays before scan_out[0] each drove 127 fF of wire with a
# 0.8 ns slew; a drive-8 buffer beside each takes the wire.
foreach port {scan_out[0]} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set driver [$net getFirstOutput]
  while { $driver ne "NULL" } {
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if { $input eq "NULL" } { break }
    if { [string match sg13g2_dlygate* [[$inst getMaster] getName]] } {
      lassign [$inst getLocation] x y
      insert_buffer -buffer_cell sg13g2_buf_8 -net [[$driver getNet] getName] -buffer_name eco_scan_wire \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      puts "ECO: sg13g2_buf_8 after [$inst getName] before $port"
    }
    set driver [[$input getNet] getFirstOutput]
  }
}

# Scan outputs of the partitions
# Each partition's last chain buffer (drive 2) drove the wire to the top's
# shift hold delay with 1 ns of slew, and flat timing missed the func budget
# of scan_out[18] by 0.308 ns and of scan_out[15] by 0.218 ns (run rel1). A
# drive-8 buffer at each partition scan output takes the wire.
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] ne $::env(PARTITION_MASTER) } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || ![string match scan_out* [[$iterm getMTerm] getName]] } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell sg13g2_buf_8 -net [[$iterm getNet] getName] -buffer_name eco_partition_scan \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
}

# Electrical and timing repair on the sign-off parasitics
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.1 -repair_tns 100
repair_timing -hold -hold_margin 0.1
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Last endpoints of sign-off run signoff-grid-1
# These are the misses that the repairs above leave on the routed layout of
# top-grid-1, each fixed at its driver or its load.
proc eco_instance { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst eq "NULL" } {
    error "ECO: no instance $name in this layout"
  }
  return $inst
}
proc eco_location { inst } {
  lassign [$inst getLocation] x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Drive the fold engine's clock gate enable
# A drive-2 NAND drove 287 fF to the gate's enable pin with 1.4 ns of slew.
set gate_pin [[eco_instance u_fold_engine.u_clock_gate.u_cell] findITerm GATE]
set enable [$gate_pin getNet]
set driver [[$enable getFirstOutput] getInst]
insert_buffer -buffer_cell sg13g2_buf_16 -net [$enable getName] -buffer_name eco_gate_enable \
  -location [eco_location $driver]

# Stronger output drivers on two scan outputs in func
# Each ended in a drive-1 buffer after the flow's shift hold delay, and
# scan_out[18] missed its 3.0 ns output budget by 0.202 ns.
foreach port {scan_out[0] scan_out[18]} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set last [[$net getFirstOutput] getInst]
  foreach iterm [$last getITerms] {
    if { [$iterm isInputSignal] } {
      set source [[[$iterm getNet] getFirstOutput] getInst]
      if { [[$source getMaster] getName] eq "sg13g2_buf_1" } {
        replace_cell [get_cells [$source getName]] sg13g2_buf_4
        puts "ECO: [$source getName] sg13g2_buf_1 -> sg13g2_buf_4 before $port"
      }
    }
  }
}

# Hold at the partition scan inputs in shift
# u_chan3/scan_in[1] missed by 0.547 ns at the slow corner and five other
# inputs by up to 0.132 ns at the fast corner.
foreach {partition bit} {2 0 2 1 3 0 3 1 3 2 3 3} {
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 \
    -load_pins [get_pins [format {u_chan%d/scan_in[%d]} $partition $bit]] -buffer_name eco_scan_hold
}

# Hold at four ADC lane registers in func, up to 0.031 ns at the fast corner
foreach {lane bit} {2 49 0 54 3 48 3 53} {
  set inst [eco_instance [format {u_adc_capture.lane_pipe\[%d\]\[%d\]$_DFF_P_} $lane $bit]]
  insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [get_pins [$inst getName]/D] \
    -buffer_name eco_lane_hold
}

# Capacitance over 300 fF on a fanout buffer
# The electrical repair splits the loads of place19613 with drive-1 fanout
# buffers whose routed wire exceeds their limit (fanout28700 in eco-top-5,
# fanout28702 in eco-top-6b); each becomes a drive-4 buffer.
set source [eco_instance place19613]
foreach iterm [[[$source findITerm X] getNet] getITerms] {
  set load [$iterm getInst]
  if { [$iterm isInputSignal] && [string match fanout* [$load getName]] \
         && [[$load getMaster] getName] eq "sg13g2_buf_1" } {
    replace_cell [get_cells [$load getName]] sg13g2_buf_4
    puts "ECO: [$load getName] sg13g2_buf_1 -> sg13g2_buf_4 after place19613"
  }
}

# A fold RAM output over its 64 fF limit after the reroute (signoff-top-6)
set ram [eco_instance [format {u_fold_engine.g_ram\[%d\].u_fold_ram.u_macro} 1]]
set pin [$ram findITerm {A_DOUT[20]}]
lassign [$pin getAvgXY] found x y
insert_buffer -buffer_cell sg13g2_buf_4 -net [[$pin getNet] getName] -buffer_name eco_ram_output \
  -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns [expr { $y - 4000 }]]]

# The last scan output driver of drive 2
set net [[[ord::get_db_block] findBTerm {scan_out[0]}] getNet]
set last [[$net getFirstOutput] getInst]
if { [[$last getMaster] getName] eq "sg13g2_buf_2" } {
  replace_cell [get_cells [$last getName]] sg13g2_buf_4
  puts "ECO: [$last getName] sg13g2_buf_2 -> sg13g2_buf_4 before scan_out\[0\]"
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
