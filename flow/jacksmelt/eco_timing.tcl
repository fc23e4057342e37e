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
# The resizer has no parasitics for the nets it makes here and takes them as
# wireless: in run rel8 its fanout repair strung three drive-1 buffers 1,000
# um across the fold RAMs' clear net, each driving 140 to 180 fF, and func
# setup missed by 0.773 ns at sign-off where the ECO read +0.121 ns. Each
# buffer it adds is sized afterwards from the span of the net it drives.
set eco_before_repair [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set eco_before_repair [$inst getName] 1
}
repair_design -slew_margin 10 -cap_margin 10
proc eco_net_span { net } {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if { $found } {
      lappend xs $x
      lappend ys $y
    }
  }
  if { [llength $xs] < 2 } {
    return 0.0
  }
  return [ord::dbu_to_microns [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]]
}
set sized 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if { [dict exists $eco_before_repair [$inst getName]] || ![regexp {^sg13g2_buf_([0-9]+)$} $master -> drive] } {
    continue
  }
  set span [eco_net_span [[$inst findITerm X] getNet]]
  set size [expr { $span > 400 ? 8 : $span > 100 ? 4 : $drive }]
  if { $size > $drive } {
    replace_cell [get_cells [$inst getName]] sg13g2_buf_$size
    puts [format "ECO: %s %s -> sg13g2_buf_%d for %.0f um of net" [$inst getName] $master $size $span]
    incr sized
  }
}
puts "ECO: $sized buffers of the electrical repair sized by their net span"
repair_timing -setup -setup_margin 0.1 -repair_tns 100
repair_timing -hold -hold_margin 0.1
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Drive the fold engine's clock gate enable
# A drive-2 NAND drove 287 fF to the gate's enable pin with 1.4 ns of slew.
set block [ord::get_db_block]
set gate [$block findInst u_fold_engine.u_clock_gate.u_cell]
if { $gate eq "NULL" } {
  error "ECO: no fold engine clock gate in this layout"
}
set enable [[$gate findITerm GATE] getNet]
lassign [[[$enable getFirstOutput] getInst] getLocation] x y
insert_buffer -buffer_cell sg13g2_buf_16 -net [$enable getName] -buffer_name eco_gate_enable \
  -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]

# Pins over their limits in sta's checks, by driver
proc eco_limit_drivers { checks } {
  sta::redirect_string_begin
  report_check_types {*}$checks -violators
  set text [sta::redirect_string_end]
  set drivers {}
  foreach line [split $text "\n"] {
    if { ![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name] } {
      continue
    }
    # The report prints hierarchy brackets escaped in some names and bare in others
    if { [string first / $name] < 0 } {
      set port [[ord::get_db_block] findBTerm $name]
      set net [expr { $port eq "NULL" ? "NULL" : [$port getNet] }]
    } else {
      set pin [get_pins -quiet $name]
      if { $pin eq "" } {
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
      }
      set net [expr { $pin eq "" ? "NULL" : [[sta::sta_to_db_pin $pin] getNet] }]
    }
    if { $net eq "NULL" } {
      puts "ECO: $name from the limit report not found, left to the repair"
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver ne "NULL" && [lsearch -exact $drivers $driver] < 0 } {
      lappend drivers $driver
    }
  }
  return $drivers
}

# A buffer beside a driver that cannot be sized, to take its net
proc eco_buffer_driver { driver master } {
  global buffers
  lassign [$driver getAvgXY] found x y
  insert_buffer -buffer_cell $master -net [[$driver getNet] getName] -buffer_name eco_limit \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  puts "ECO: $master after [[$driver getInst] getName]/[[$driver getMTerm] getName]"
  incr buffers
}

# Drivers over their capacitance or slew limit
# Each driver that the limit checks name on the sign-off parasitics moves up
# one drive strength a round, three rounds at most. A RAM, partition or
# delay cell has no larger drive and gets a drive-4 buffer beside its pin.
# Clock nets are only reported, because a larger clock driver moves leaves.
set buffers 0
for {set round 0} {$round < 3} {incr round} {
  set drivers [eco_limit_drivers {-max_capacitance -max_slew}]
  puts "ECO: [llength $drivers] drivers over their capacitance or slew limit"
  if { ![llength $drivers] } {
    break
  }
  foreach driver $drivers {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [[$driver getNet] getSigType] eq "CLOCK" } {
      puts "ECO: clock driver [$inst getName] $master left over its limit"
      continue
    }
    set larger ""
    if { [regexp {^(sg13g2_\w+)_([0-9]+)$} $master -> family drive] && ![string match *dlygate* $family] } {
      foreach size {2 4 8 16} {
        if { $size > $drive && [[ord::get_db] findMaster ${family}_$size] ne "NULL" } {
          set larger ${family}_$size
          break
        }
      }
    }
    if { $larger ne "" } {
      replace_cell [get_cells [$inst getName]] $larger
      puts "ECO: [$inst getName] $master -> $larger"
    } elseif { $round == 0 } {
      eco_buffer_driver $driver sg13g2_buf_4
    }
  }
}

# RAM outputs near their load limits
# An output over three quarters of its 64 fF limit, or over its fanout
# limit, gets a drive-4 buffer beside the pin. The ECO's own reroute took one
# fold RAM output over its limit after the check (signoff-top-6). A net that
# a change has cut from its extracted wire is read at 0.2 fF for each um of
# its span, and the check runs again after the ECO's last change, since the
# coefficient RAM's read data bit 6 reached 68.45 fF after a later change in
# run rel8.
proc eco_ram_outputs { } {
  set ram_cap_limit 0.064
  set ram_fanout [eco_limit_drivers -max_fanout]
  set rams [get_cells -filter "ref_name=~RM_IHPSG13_*"]
  foreach pin [get_pins -of_objects $rams -filter "direction==output"] {
    set iterm [sta::sta_to_db_pin $pin]
    if { [$iterm getNet] eq "NULL" } {
      continue
    }
    sta::redirect_string_begin
    report_net -digits 4 [get_full_name [get_nets -of_objects $pin]]
    set text [sta::redirect_string_end]
    if { ![regexp {Total capacitance: [0-9.]+-([0-9.]+)} $text -> load] } {
      error "ECO: no load read for [get_full_name $pin]"
    }
    # A net the ECO changed has lost its extracted wire
    set wire [expr { 0.0002 * [eco_net_span [$iterm getNet]] }]
    if { max($load, $wire) > 0.75 * $ram_cap_limit || [lsearch -exact $ram_fanout $iterm] >= 0 } {
      eco_buffer_driver $iterm sg13g2_buf_4
    }
  }
}
eco_ram_outputs
puts "ECO: $buffers buffers beside drivers without a larger size"

# Delay cells at the endpoints still short of hold
# Endpoints under 0.05 ns of hold at either corner take delay cells at their
# data pin, chosen from the shortfall by what each cell adds at the fast
# corner (0.24, 0.085 and 0.04 ns on release 1.1's layout), until they reach
# 0.1 ns, four cells at most. A cell that takes the endpoint's setup under
# 0.05 ns is taken out again. Clock pins and ports are only reported. The
# later files call this again after their own changes.
proc eco_hold_delays { } {
  set floor 0.05
  set target 0.1
  set cells {sg13g2_dlygate4sd3_1 0.24 sg13g2_dlygate4sd1_1 0.085 sg13g2_buf_1 0.04}
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 \
                  -slack_max $floor] {
    set pin [get_property $path endpoint]
    if { [lsearch -exact $endpoints $pin] < 0 } {
      lappend endpoints $pin
    }
  }
  puts "ECO: [llength $endpoints] endpoints under $floor ns of hold"
  foreach pin $endpoints {
    set name [get_full_name $pin]
    if { [sta::Pin_is_top_level_port $pin] || [get_property $pin is_clock] } {
      puts "ECO: hold at $name left to sign-off, slack [get_property $pin slack_min]"
      continue
    }
    set before [get_property $pin slack_min]
    set added {}
    while { [get_property $pin slack_min] < $target && [llength $added] < 4 } {
      set short [expr { $target - [get_property $pin slack_min] }]
      set cell sg13g2_buf_1
      foreach {master gain} $cells {
        if { $gain <= $short } {
          set cell $master
          break
        }
      }
      insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name eco_hold
      if { [get_property $pin slack_max] < $floor } {
        set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
        remove_buffers [get_cells [[$driver getInst] getName]]
        puts "ECO: $cell at $name taken out again, setup would fall under $floor ns"
        break
      }
      lappend added $cell
    }
    puts [format "ECO: hold at %s %.3f -> %.3f ns (%s)" $name $before [get_property $pin slack_min] $added]
  }
}
eco_hold_delays

# Removal of the reset ports at the slow corner
# In capture the reset ports count from tck's register nearest the mean,
# and each view takes a different register. Sign-off takes it among the
# top's own registers, flat timing among every register, the partitions'
# earlier ones too: at the ring reset synchronizer flat timing read 0.289 ns
# less removal slack than sign-off in run rel8 (-0.096 ns) and 0.24 ns less
# on rel9's routed top (-0.055 ns), where this view, on the merged
# constraints, read 0.15 ns more than sign-off. Each reset pin that a reset
# port reaches under 0.75 ns of removal in this view at the slow corner
# takes delay cells at its pin, chosen by what each adds there (0.6, 0.22
# and 0.1 ns), until it reaches 0.75 ns, four cells at most, which leaves
# flat timing about 0.3 ns. A cell that takes recovery under 1 ns is taken
# out again. The last file calls this after the window trims, which move
# the ring.
proc eco_scene_slack { pin scene delay } {
  set paths [find_timing_paths -to $pin -path_delay $delay -scenes $scene -group_path_count 1 \
    -endpoint_path_count 1]
  if { ![llength $paths] } {
    error "ECO: no $delay path to [get_full_name $pin] at $scene"
  }
  return [get_property [lindex $paths 0] slack]
}
proc eco_reset_removal { } {
  set target 0.75
  set recovery 1.0
  set cells {sg13g2_dlygate4sd3_1 0.6 sg13g2_dlygate4sd1_1 0.22 sg13g2_buf_1 0.1}
  set endpoints {}
  foreach path [find_timing_paths -from [get_ports {rst_n ring_rst_n}] -path_delay min -scenes slow \
                  -group_path_count 200 -endpoint_path_count 1 -slack_max $target] {
    set pin [get_property $path endpoint]
    if { [lsearch -exact $endpoints $pin] < 0 } {
      lappend endpoints $pin
    }
  }
  puts "ECO: [llength $endpoints] reset pins under $target ns of removal at the slow corner"
  foreach pin $endpoints {
    set name [get_full_name $pin]
    set before [eco_scene_slack $pin slow min]
    set added {}
    while { [eco_scene_slack $pin slow min] < $target && [llength $added] < 4 } {
      set short [expr { $target - [eco_scene_slack $pin slow min] }]
      set cell sg13g2_buf_1
      foreach {master gain} $cells {
        if { $gain <= $short } {
          set cell $master
          break
        }
      }
      insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name eco_reset
      if { [get_property $pin slack_max] < $recovery } {
        set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
        remove_buffers [get_cells [[$driver getInst] getName]]
        puts "ECO: $cell at $name taken out again, recovery would fall under $recovery ns"
        break
      }
      lappend added $cell
    }
    puts [format "ECO: removal at %s %.3f -> %.3f ns at the slow corner (%s)" $name $before \
      [eco_scene_slack $pin slow min] $added]
  }
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
