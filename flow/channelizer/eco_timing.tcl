# Partition setup repair

# Strengthen weak drivers of long wires on near-critical paths
# Buffers and inverters of drive 1 or 2 and single-drive scan registers that
# carry more than 0.15 pF of sign-off load, with less than 0.2 ns of setup
# slack, take the strong cell of the same function. These are the wires that
# cross the FFT delay RAM, and the margin covers the routing changes around
# them.
set stronger {sg13g2_buf_1 sg13g2_buf_8 sg13g2_buf_2 sg13g2_buf_8 sg13g2_inv_1 sg13g2_inv_8
  sg13g2_inv_2 sg13g2_inv_8 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}
set resize {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if { ![dict exists $stronger $master] } {
    continue
  }
  foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
    set net [get_nets -of_objects $pin]
    if { $net eq "" || $net eq "NULL" } {
      continue
    }
    set slack [get_property $pin slack_max]
    set load [$net capacitance [sta::cmd_scene] max]
    if { $slack ne "INF" && $slack < 0.2 && $load > 0.15e-12 } {
      lappend resize [list $cell $master $load $slack]
    }
  }
}
foreach item $resize {
  lassign $item cell master load slack
  replace_cell $cell [dict get $stronger $master]
  puts [format "ECO: %s %s -> %s, %.0f fF, slack %.3f ns" [get_full_name $cell] $master \
    [dict get $stronger $master] [expr { $load * 1e15 }] $slack]
}

# Return stray repair buffers to their drivers
# Legalization after the repair that follows global routing left buffers on the
# wires across the FFT delay RAM up to 424 um from every pin of their nets, most
# of them past the RAM's east end. Each buffer that stands more than 50 um outside
# the box of its pins is put beside the driver of its input, where it drives the
# whole wire.
set stray_limit 50000
set block [ord::get_db_block]
set strays {}
foreach inst [$block getInsts] {
  if { ![string match sg13g2_buf_* [[$inst getMaster] getName]] || [$inst isDoNotTouch] } {
    continue
  }
  set xs {}
  set ys {}
  set driver NULL
  set on_port 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    if { [llength [$net getBTerms]] } {
      set on_port 1
    }
    foreach other [$net getITerms] {
      if { [$other getInst] eq $inst } {
        continue
      }
      lassign [$other getAvgXY] found x y
      if { $found } {
        lappend xs $x
        lappend ys $y
      }
      if { [$iterm isInputSignal] && [$other isOutputSignal] } {
        set driver [$other getInst]
      }
    }
  }
  if { $on_port || $driver eq "NULL" || [llength $xs] < 2 } {
    continue
  }
  lassign [$inst getLocation] x y
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set outside [expr { max([lindex $xs 0] - $x, $x - [lindex $xs end], 0)
    + max([lindex $ys 0] - $y, $y - [lindex $ys end], 0) }]
  if { $outside > $stray_limit } {
    lappend strays [list $inst $driver $outside]
  }
}

# Move in two passes, so that a buffer fed by another stray buffer follows it
foreach pass {1 2} {
  foreach stray $strays {
    lassign $stray inst driver outside
    lassign [$driver getLocation] x y
    $inst setLocation $x $y
  }
}
foreach stray $strays {
  lassign $stray inst driver outside
  puts [format "ECO: %s was %.0f um off its nets, now beside %s" [$inst getName] \
    [expr { $outside / 1000.0 }] [$driver getName]]
}

# Delay the capture clock of the slowest product bits
# The four upper bits of the stage-2 twiddle product's low sum are captured on
# leaves that arrive up to 0.47 ns before the launching registers' leaf. A delay
# gate on each clock pin moves the capture by 0.28 ns at the slow corner and
# 0.12 ns at the fast one, and their scan inputs keep hold margin.
set multiplier {u_fft.g_stage[2].g_twiddle.g_multiplier.u_twiddle.u_multiplier}
foreach bit {20 21 22 23} {
  set register [get_cells "$multiplier.third_low\[$bit\]\$_DFF_P_"]
  if { [llength $register] != 1 } {
    error "ECO: no register third_low\[$bit\] in $multiplier"
  }
  lassign [[sta::sta_to_db_inst $register] getLocation] x y
  insert_buffer -buffer_cell sg13g2_dlygate4sd2_1 \
    -load_pins [get_pins [get_full_name $register]/CLK] \
    -location [list [expr { $x / 1000.0 }] [expr { $y / 1000.0 }]] \
    -buffer_name eco_clock_delay_$bit -net_name eco_clock_delay_$bit
}

# Register clock pins over the slew limit
# The clock check holds each register's clock pin to 150 ps at the typical
# corner, which this session does not load. The one pin over it, a register
# that the tree hung on a 0.21 pF branch net beside three leaf buffers, read
# 197.7 ps slow against 165.2 ps typical, so 160 ps slow stands for the
# typical limit with margin. Each such register gets a buffer of its own,
# as its neighbours have their leaf buffer.
set clock_slew_limit 0.160
set count 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set slew [get_property $pin slew_max]
  if { $slew <= $clock_slew_limit } {
    continue
  }
  set register [get_cells -of_objects $pin]
  lassign [[sta::sta_to_db_inst $register] getLocation] x y
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin \
    -location [list [expr { $x / 1000.0 }] [expr { $y / 1000.0 }]] \
    -buffer_name eco_clock_slew_$count -net_name eco_clock_slew_$count
  puts [format "ECO: %s clock slew %.1f ps, buffer eco_clock_slew_%d" [get_full_name $pin] \
    [expr { $slew * 1000 }] $count]
  incr count
}
puts "ECO: $count register clock pins over [expr { $clock_slew_limit * 1000 }] ps slow"
report_worst_slack -min -digits 3
