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

# Strengthen weak drivers of long wires
# Wires to the fold engine's clock gate and from the reset bypass mux carry
# 0.15 pF and more from gates of drive 1 or 2, which sign-off times at up to
# 1.3 ns a stage, and the weight registers drive over 0.6 pF to the four
# partitions. A buffer of drive 8 takes each such wire over beside its
# driver, and a register with over 0.4 pF takes its stronger twin as well.
set buffered 0
set resized 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set register [string match sg13g2_sdfrbpq_* $master]
  if { !$register && ([string match sg13g2_buf_* $master] || [string match *dly* $master]
       || ![regexp {^sg13g2_.*_[12]$} $master]) } {
    continue
  }
  foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
    set net [get_nets -quiet -of_objects $pin]
    if { $net eq "" || $net eq "NULL" || [get_property $pin is_clock] } {
      continue
    }
    set load [$net capacitance [sta::cmd_scene] max]
    if { $register && $load > 0.4e-12 && $master eq "sg13g2_sdfrbpq_1" } {
      replace_cell $cell sg13g2_sdfrbpq_2
      incr resized
    }
    if { $load > 0.15e-12 && ($register ? $load > 0.4e-12 : 1) } {
      insert_buffer -buffer_cell sg13g2_buf_8 -net [get_full_name $net] \
        -location [place_beside [sta::sta_to_db_inst $cell]] -buffer_name eco_strong_$buffered
      incr buffered
    }
  }
}
puts "ECO: $buffered long wires buffered beside their drivers, $resized registers resized"

# Split slow clock leaves
# Leaves that reach far into the fold RAMs' rows gave clock pins up to 311 ps
# of slew at the typical corner. A strong buffer among those pins takes them
# off the leaf.
set slow_pins {}
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  if { $slew ne "" && $slew > 0.25 } {
    set net [get_full_name [get_nets -of_objects $pin]]
    dict lappend slow_pins $net $pin
  }
}
set split 0
dict for {net pins} $slow_pins {
  set xs 0
  set ys 0
  foreach pin $pins {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    set xs [expr { $xs + $x }]
    set ys [expr { $ys + $y }]
  }
  set count [llength $pins]
  insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins -buffer_name eco_leaf_$split \
    -location [list [ord::dbu_to_microns [expr { $xs / $count }]] [ord::dbu_to_microns [expr { $ys / $count }]]]
  puts "ECO: $count clock pins of $net moved to a buffer of their own"
  incr split
}

# Delay the ring reset into its synchronizer
# In capture the tester times ring_rst_n like data, and its release reached
# the two synchronizer stages 0.07 ns inside their removal window.
set stages [get_pins {u_ring_reset.u_sync.u_first_stage/RESET_B u_ring_reset.u_sync.u_second_stage/RESET_B}]
lassign [[sta::sta_to_db_inst [get_cells u_ring_reset.u_sync.u_first_stage]] getLocation] x y
insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $stages -buffer_name eco_ring_reset_delay \
  -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]

# Delay partition outputs into the stream registers
# In capture the partitions and the stream registers share one tck pulse, and
# the stream registers next to u_chan2 missed hold by up to 0.39 ns at the slow
# corner. A delay gate goes on each data pin of the stream registers that has
# less than 0.5 ns of hold slack here and over 1.5 ns of setup slack.
set delayed 0
foreach pin [get_pins {u_stream_out.relay_data*/D u_stream_out.overflow*/D}] {
  set hold [get_property $pin slack_min]
  set setup [get_property $pin slack_max]
  if { $hold ne "INF" && $hold < 0.5 && $setup > 1.5 } {
    set cell [get_cells -of_objects $pin]
    lassign [[sta::sta_to_db_inst $cell] getLocation] x y
    insert_buffer -buffer_cell sg13g2_dlygate4sd2_1 -load_pins $pin -buffer_name eco_stream_delay_$delayed \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    incr delayed
  }
}
puts "ECO: $delayed stream register inputs delayed"

# Electrical and timing repair on the sign-off parasitics
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.1 -repair_tns 100
repair_timing -hold -hold_margin 0.1
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
