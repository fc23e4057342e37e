# Second ECO pass of the top

# The first pass times the nets it makes or reroutes without their new wire,
# so some of its repairs fall short at sign-off: on run rel8's routed top it
# read +0.121 ns of setup, and sign-off read -0.130 ns at two fold RAM write
# data registers (trial eco-8a). A second pass reads the first pass's result
# on its own sign-off parasitics, where its view agrees with sign-off's, and
# repairs setup by sizes and pin swaps alone, which keep every net, then
# gives back hold where the sizes took it. On rel8's routed top it left one
# endpoint 0.022 ns short (trial eco-8b); a third pass made only pin swaps,
# whose rerouted wire its view did not see, and left it 0.039 ns short
# (trial eco-8d), so the flow runs one. Hold is repaired to 0.1 ns, as in
# the first pass, since the first pass's later trims left register paths
# at +0.062 ns against release 1.1's +0.066 ns (trial eco-9a).
source [file join [file dirname [info script]] eco_window.tcl]
puts "ECO pass: timing on the last pass's sign-off parasitics"
set window_start [window_report "before this pass" [window_measure]]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Setup of release 1.1
# Release 1.1 read +0.102 ns of func setup at the slow corner and rel11
# +0.047 ns, on three kinds of path: u_solver's input select cone behind a
# drive-1 AOI driving 39 fF with a 0.83 ns slew, a fold RAM write path
# behind a drive-1 OAI with 0.55 ns, and the coefficient RAM's read data,
# whose clock pin takes a 0.39 ns slew from a drive-4 buffer over 169 fF.
# A drive-1 logic cell or register with more than 0.4 ns of slew on a path
# under eco_setup_target takes a drive-4 buffer beside it, and a RAM clock
# pin over 0.25 ns of slew has its driver sized up once. A change that does
# not raise the slack through the pin, or takes hold under the floor where
# it was above, is undone. The outputs are chosen before the pass's own
# repair, whose pin swaps leave this view reading those paths above
# sign-off (trial eco-h3 missed the input select cone so), and buffered
# after it, since before it this view read each buffer as a loss of 0.02 to
# 0.3 ns (trial eco-h4). That left u_solver.model[46] at +0.099 ns behind
# a chain of 39 cells with no slow output (trial eco-h6), so drive-1 cells
# with a drive-2 twin on the paths under eco_size_target, chosen the same
# way, are sized up where it raises their slack: sign-off then read
# +0.123 ns (trial eco-h7).
set eco_setup_target 0.15
set eco_setup_hold_floor 0.12
set eco_setup_slew 0.4
set eco_size_target 0.12

# A pin named as the timing report prints it
proc eco_report_pin { name } {
  set pin [get_pins -quiet $name]
  if { $pin eq "" } {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  }
  if { $pin eq "" } {
    error "ECO: $name from the timing report not found"
  }
  return $pin
}

# Least hold slack at the loads of the net on a pin
proc eco_load_hold { pin } {
  set hold 1e9
  foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==input"] {
    set hold [expr { min($hold, [get_property $load slack_min]) }]
  }
  return $hold
}

# Drive-1 and drive-2 outputs over the slew setting on paths under the setup target
# A drive-2 AOI into a long wire can keep a slew over 1 ns that this pass's
# view reads as within its targets, so drive-2 outputs are taken too.
proc eco_weak_outputs { } {
  sta::redirect_string_begin
  report_checks -path_delay max -scenes slow -group_path_count 50 -endpoint_path_count 1 \
    -slack_max $::eco_setup_target -fields {fanout cap slew} -digits 3
  set text [sta::redirect_string_end]
  set drivers {}
  foreach line [split $text "\n"] {
    if { [regexp {^\s+\d+\s+[0-9.]+\s+([0-9.]+)\s+[0-9.]+\s+[0-9.]+\s+[v^]\s+(\S+)\s+\((sg13g2_\w+)_[12]\)} \
            $line -> slew name family] && $slew > $::eco_setup_slew && ![string match *dlygate* $family]
         && [lsearch -exact $drivers $name] < 0 } {
      lappend drivers $name
    }
  }
  puts "ECO: [llength $drivers] drive-1 and drive-2 outputs over $::eco_setup_slew ns of slew on paths under $::eco_setup_target ns"
  return $drivers
}

# A drive-4 buffer after each, kept where it raises the slack through the pin
proc eco_weak_drivers { drivers } {
  foreach name $drivers {
    set pin [eco_report_pin $name]
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if { [$net getSigType] eq "CLOCK" } {
      continue
    }
    set before [get_property $pin slack_max]
    set hold_before [eco_load_hold $pin]
    lassign [[$iterm getInst] getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -buffer_name eco_setup_drive \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==input"]]
    if { [llength $buffer] != 1 } {
      error "ECO: no single buffer after $name"
    }
    set output [get_pins -of_objects $buffer -filter "direction==output"]
    set after [get_property $pin slack_max]
    set hold [eco_load_hold $output]
    if { $after <= $before || ($hold < $::eco_setup_hold_floor && $hold < $hold_before) } {
      remove_buffers $buffer
      puts [format "ECO: buffer after %s taken out again, setup %.3f -> %.3f ns, hold %.3f ns" $name $before \
        $after $hold]
      continue
    }
    puts [format "ECO: sg13g2_buf_4 after %s, setup %.3f -> %.3f ns at the slow corner" $name $before $after]
  }
}
set eco_weak_list [eco_weak_outputs]

# Drive-1 cells with a drive-2 twin on paths under the size target
proc eco_small_cells { } {
  sta::redirect_string_begin
  report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
    -slack_max $::eco_size_target -fields {fanout cap slew} -digits 3
  set text [sta::redirect_string_end]
  set cells {}
  foreach line [split $text "\n"] {
    if { [regexp {^\s+\d+\s+[0-9.]+\s+[0-9.]+\s+[0-9.]+\s+[0-9.]+\s+[v^]\s+(\S+)/\S+\s+\((sg13g2_\w+)_1\)} \
            $line -> name family] && ![string match *dlygate* $family]
         && [[ord::get_db] findMaster ${family}_2] ne "NULL"
         && [[[ord::get_db] findMaster ${family}_1] findMTerm CLK] eq "NULL" && [lsearch -exact $cells $name] < 0 } {
      lappend cells $name
    }
  }
  puts "ECO: [llength $cells] drive-1 cells with a drive-2 twin on paths under $::eco_size_target ns"
  return $cells
}
set eco_small_list [eco_small_cells]

# Each sized to drive 2, kept where it raises the slack through its output
proc eco_size_cells { cells } {
  set kept 0
  foreach name $cells {
    set cell [get_cells -quiet $name]
    if { $cell eq "" } {
      set cell [get_cells -quiet [string map {[ \\[ ] \\]} $name]]
    }
    if { $cell eq "" } {
      error "ECO: $name from the timing report not found"
    }
    set master [get_property $cell ref_name]
    if { ![regexp {^(sg13g2_\w+)_1$} $master -> family] } {
      continue
    }
    set output [get_pins -of_objects $cell -filter "direction==output"]
    set before [get_property $output slack_max]
    set hold_before [eco_load_hold $output]
    replace_cell $cell ${family}_2
    set after [get_property $output slack_max]
    set hold [eco_load_hold $output]
    if { $after <= $before || ($hold < $::eco_setup_hold_floor && $hold < $hold_before) } {
      replace_cell $cell $master
      continue
    }
    incr kept
  }
  puts "ECO: $kept of [llength $cells] cells sized to drive 2"
}

# Least setup and hold slack through a RAM's data pins
proc eco_ram_slacks { outputs inputs } {
  set setup 1e9
  set hold 1e9
  foreach output $outputs {
    set setup [expr { min($setup, [get_property $output slack_max]) }]
    set hold [expr { min($hold, [get_property $output slack_min]) }]
  }
  foreach input $inputs {
    if { ![get_property $input is_clock] } {
      set setup [expr { min($setup, [get_property $input slack_max]) }]
      set hold [expr { min($hold, [get_property $input slack_min]) }]
    }
  }
  return [list $setup $hold]
}

proc eco_ram_clocks { } {
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name=~RM_IHPSG13_*"] -filter "direction==input"] {
    if { ![get_property $pin is_clock] || [get_property $pin slew_max] < 0.25 } {
      continue
    }
    set ram [get_cells -of_objects $pin]
    set outputs [get_pins -of_objects $ram -filter "direction==output"]
    set inputs [get_pins -of_objects $ram -filter "direction==input"]
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { ![regexp {^sg13g2_buf_([0-9]+)$} $master -> drive] || $drive >= 16 } {
      puts "ECO: clock pin [get_full_name $pin] driven by $master, left"
      continue
    }
    lassign [eco_ram_slacks $outputs $inputs] setup hold
    set slew [get_property $pin slew_max]
    set larger sg13g2_buf_[expr { 2 * $drive }]
    replace_cell [get_cells [$inst getName]] $larger
    lassign [eco_ram_slacks $outputs $inputs] setup_after hold_after
    if { $setup_after <= $setup || ($hold_after < $::eco_setup_hold_floor && $hold_after < $hold) } {
      replace_cell [get_cells [$inst getName]] $master
      puts [format "ECO: %s %s -> %s undone, setup %.3f -> %.3f ns, hold %.3f ns" [$inst getName] $master \
        $larger $setup $setup_after $hold_after]
      continue
    }
    puts [format "ECO: %s %s -> %s, slew %.3f -> %.3f ns at %s, setup %.3f -> %.3f ns" [$inst getName] $master \
      $larger $slew [get_property $pin slew_max] [get_full_name $pin] $setup $setup_after]
  }
}

repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
repair_timing -hold -hold_margin 0.1
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Margins of release 1.1
# Run rel11 kept every margin of release 1.1 but three, all at the slow
# corner: port register skew of 0.222 ns against 0.212 ns (func, at the PPS
# register), capture recovery of +0.303 ns against +0.345 ns (a reset pin
# behind a drive-1 buffer with seven loads) and capture hold of +0.108 ns
# against +0.180 ns (four paths from a partition's outputs, launched by a test
# clock that comes early against the top's tree in capture). Each step below
# works at the slow corner of this view, with a margin for the reroute, and
# undoes a change that takes another check under its floor. This view reads
# clk about 5% later than sign-off (the flow's derate) and recovery 0.15 ns
# below it (another reference register). With 0.15 ns of skew and 0.42 ns of
# recovery the steps changed 31 cells, and the reroute around them cost func
# setup 0.014 ns (trial eco-h1); the settings below changed 14 and left setup
# as it was, with sign-off at 0.175 ns, +0.441 ns and +0.203 ns (trial eco-h2,
# both on run rel11's routed top). On release 1.3's layout the view read
# recovery only 0.024 ns below sign-off (+0.313 ns at u_fold_phase.trim[18]
# on the first pass's result, +0.337 ns at sign-off, under +0.345 ns), so
# the recovery setting is 0.4 ns.
set eco_margin_skew 0.17
set eco_margin_recovery 0.4
set eco_margin_hold 0.2
set eco_margin_hold_floor 0.12
set eco_margin_setup_floor 0.5

# Slack at one pin, one scene and one delay
# The search gives a path for each path group, such as clk and tck.
proc eco_pin_slack { pin scene delay } {
  set slack 1e9
  foreach path [find_timing_paths -to $pin -path_delay $delay -scenes $scene -group_path_count 1 \
                  -endpoint_path_count 1] {
    set slack [expr { min($slack, [get_property $path slack]) }]
  }
  return $slack
}

# Late rising arrival of a clock at a pin, empty where the clock does not reach
proc eco_clock_arrival { pin clock scene } {
  sta::redirect_string_begin
  report_arrival -scene $scene -digits 4 $pin
  set text [sta::redirect_string_end]
  if { ![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late] } {
    return ""
  }
  return $late
}

# Registers at the data ports, through buffers, inverters and delay cells
proc eco_port_registers { } {
  set control {clk ring_clk tck test_mode scan_en rst_n ring_rst_n}
  set registers [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if { $net eq "NULL" || [$bterm getName] in $control || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set input [expr { [$bterm getIoType] eq "INPUT" }]
    set todo [list $net]
    set seen [dict create]
    while { [llength $todo] } {
      set net [lindex $todo 0]
      set todo [lrange $todo 1 end]
      if { [dict exists $seen [$net getName]] } {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if { $input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if { [regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]] } {
          foreach other [$inst getITerms] {
            if { ($input ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL" } {
              lappend todo [$other getNet]
            }
          }
        } elseif { [$master getType] eq "CORE" && [$master findMTerm CLK] ne "NULL" } {
          dict set registers [$inst getName] 1
        }
      }
    }
  }
  return [dict keys $registers]
}

# Early port registers take a buffer at their clock pin
# A register more than eco_margin_skew before the port registers' mean on
# clk takes up to two drive-2 buffers at its clock pin, until it is within
# 0.1 ns of the mean. A buffer that takes hold at one of the register's data
# pins under the hold floor, or setup from the register under the setup
# floor, is taken out again.
proc eco_port_clocks { } {
  set arrivals [dict create]
  foreach name [eco_port_registers] {
    set pin [get_pins -of_objects [get_cells $name] -filter "name==CLK"]
    set arrival [eco_clock_arrival $pin clk slow]
    if { $arrival ne "" } {
      dict set arrivals $name [list $pin $arrival]
    }
  }
  if { ![dict size $arrivals] } {
    error "ECO: clk reaches no port register"
  }
  set sum 0.0
  dict for {name entry} $arrivals {
    set sum [expr { $sum + [lindex $entry 1] }]
  }
  set mean [expr { $sum / [dict size $arrivals] }]
  puts [format "ECO: %d port registers, clk at %.3f ns on average at the slow corner" [dict size $arrivals] $mean]
  dict for {name entry} $arrivals {
    lassign $entry pin before
    if { $before >= $mean - $::eco_margin_skew } {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set data [get_pins -of_objects $cell -filter "direction==input"]
    set added 0
    while { [eco_clock_arrival $pin clk slow] < $mean - 0.1 && $added < 2 } {
      insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pin -buffer_name eco_port_clock
      set hold 1e9
      foreach input $data {
        if { ![get_property $input is_clock] } {
          set hold [expr { min($hold, [get_property $input slack_min]) }]
        }
      }
      set setup 1e9
      set paths [find_timing_paths -from $pin -path_delay max -group_path_count 1 -endpoint_path_count 1]
      if { [llength $paths] } {
        set setup [get_property [lindex $paths 0] slack]
      }
      if { $hold < $::eco_margin_hold_floor || $setup < $::eco_margin_setup_floor } {
        set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
        remove_buffers [get_cells [[$driver getInst] getName]]
        puts [format "ECO: clock buffer at %s taken out again, hold %.3f ns, setup %.3f ns" $name $hold $setup]
        break
      }
      incr added
    }
    puts [format "ECO: port register %s clk %.3f -> %.3f ns at the slow corner, mean %.3f ns, %d buffers" \
      $name $before [eco_clock_arrival $pin clk slow] $mean $added]
  }
}
eco_port_clocks
report_worst_slack -max -digits 3

# Reset recovery at the slow corner
# Each reset pin under eco_margin_recovery of recovery from a reset port
# has the drive-1 and drive-2 buffers on its path sized up, nearest the pin
# first, one size a step and four steps at most. A step that takes hold or
# removal at a load of the sized buffer under the hold floor is undone.
proc eco_reset_recovery { } {
  set endpoints {}
  foreach path [find_timing_paths -from [get_ports {rst_n ring_rst_n}] -path_delay max -scenes slow \
                  -group_path_count 100 -endpoint_path_count 1 -slack_max $::eco_margin_recovery] {
    lappend endpoints [get_property $path endpoint]
  }
  puts "ECO: [llength $endpoints] reset pins under $::eco_margin_recovery ns of recovery at the slow corner"
  foreach pin $endpoints {
    set name [get_full_name $pin]
    set before [eco_pin_slack $pin slow max]
    set steps 0
    set net [[sta::sta_to_db_pin $pin] getNet]
    while { [eco_pin_slack $pin slow max] < $::eco_margin_recovery && $steps < 4 && $net ne "NULL" } {
      set driver [$net getFirstOutput]
      if { $driver eq "NULL" } {
        break
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if { ![regexp {^sg13g2_(buf|inv)_([0-9]+)$} $master -> family drive] } {
        break
      }
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] } {
          set net [$iterm getNet]
        }
      }
      if { $drive > 2 } {
        continue
      }
      set larger sg13g2_${family}_[expr { 2 * $drive }]
      replace_cell [get_cells [$inst getName]] $larger
      set hold 1e9
      foreach load [get_pins -of_objects [get_nets [[$driver getNet] getName]] -filter "direction==input"] {
        set hold [expr { min($hold, [get_property $load slack_min]) }]
      }
      if { $hold < $::eco_margin_hold_floor } {
        replace_cell [get_cells [$inst getName]] $master
        puts [format "ECO: %s %s -> %s undone, hold %.3f ns at its loads" [$inst getName] $master $larger $hold]
        continue
      }
      puts "ECO: [$inst getName] $master -> $larger for recovery at $name"
      incr steps
    }
    puts [format "ECO: recovery at %s %.3f -> %.3f ns at the slow corner" $name $before \
      [eco_pin_slack $pin slow max]]
  }
}
eco_reset_recovery
report_worst_slack -max -digits 3

# Hold at the slow corner
# Endpoints under eco_margin_hold of hold at the slow corner take delay
# cells at their data pin, chosen by what each adds there (0.6, 0.22 and
# 0.1 ns), four at most. A cell that takes the endpoint's setup under the
# setup floor is taken out again. Clock pins and ports are only reported.
proc eco_slow_hold { } {
  set cells {sg13g2_dlygate4sd3_1 0.6 sg13g2_dlygate4sd1_1 0.22 sg13g2_buf_1 0.1}
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -scenes slow -group_path_count 100 \
                  -endpoint_path_count 1 -slack_max $::eco_margin_hold] {
    set pin [get_property $path endpoint]
    if { [lsearch -exact $endpoints $pin] < 0 } {
      lappend endpoints $pin
    }
  }
  puts "ECO: [llength $endpoints] endpoints under $::eco_margin_hold ns of hold at the slow corner"
  foreach pin $endpoints {
    set name [get_full_name $pin]
    if { [sta::Pin_is_top_level_port $pin] || [get_property $pin is_clock] } {
      puts [format "ECO: slow hold at %s left to sign-off, slack %.3f" $name [eco_pin_slack $pin slow min]]
      continue
    }
    set before [eco_pin_slack $pin slow min]
    set added {}
    while { [eco_pin_slack $pin slow min] < $::eco_margin_hold && [llength $added] < 4 } {
      set short [expr { $::eco_margin_hold - [eco_pin_slack $pin slow min] }]
      set cell sg13g2_buf_1
      foreach {master gain} $cells {
        if { $gain <= $short } {
          set cell $master
          break
        }
      }
      insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name eco_slow_hold
      if { [get_property $pin slack_max] < $::eco_margin_setup_floor } {
        set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
        remove_buffers [get_cells [[$driver getInst] getName]]
        puts "ECO: $cell at $name taken out again, setup would fall under $::eco_margin_setup_floor ns"
        break
      }
      lappend added $cell
    }
    puts [format "ECO: slow hold at %s %.3f -> %.3f ns (%s)" $name $before [eco_pin_slack $pin slow min] $added]
  }
}
eco_slow_hold
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Setup of release 1.1, after the repairs
eco_weak_drivers $eco_weak_list
report_worst_slack -max -digits 3
eco_size_cells $eco_small_list
report_worst_slack -max -digits 3
eco_ram_clocks
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3


# Group 0's window after the reroute
# The first pass leaves group 0 within 0.48 ns in its own view, but its
# reroute can move leaves: on release 1.3's layout this pass read 0.537 ns
# at its start, the fold RAM write data leaves later and the ring registers
# earliest. Here the window is trimmed back to window_pass_goal before the
# pass's own reroute: a delay gate at the ring clock mux's test input where
# the ring registers lead, kept only where it narrows the window, leaves the
# fast corner within the goal and keeps setup (0.3 ns) and hold (0.1 ns) at
# the ring registers and hold everywhere, then the first pass's edge steps.
# The window must then be within its limit, or the stage stops.
set ::window_pass_goal 0.46

# Late arrival at group 0's registers at one corner
proc window_pass_spread { scene } {
  set saved $::window_scene
  set ::window_scene $scene
  set spread [lindex [window_spread [window_measure]] 0]
  set ::window_scene $saved
  return $spread
}

# Least setup and hold slack at the ring registers
proc window_pass_ring_slacks { ring_root } {
  set setup 1e9
  set hold 1e9
  foreach pin [window_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if { [window_root [[$inst findITerm CLK] getNet]] ne $ring_root } {
      continue
    }
    foreach name {D Q} {
      if { [$inst findITerm $name] ne "NULL" } {
        set data [get_pins "[$inst getName]/$name"]
        set setup [expr { min($setup, [get_property $data slack_max]) }]
        set hold [expr { min($hold, [get_property $data slack_min]) }]
      }
    }
  }
  return [list $setup $hold]
}

proc window_pass_trim { ring_root } {
  set spread [window_report "before this pass's trim" [window_measure]]
  set fast [window_pass_spread fast]
  puts [format "Window before this pass's trim: group 0 %.3f ns at the fast corner" $fast]
  if { $spread <= $::window_pass_goal } {
    return
  }
  lassign [window_ring_spans $ring_root] ring_low ring_high core_low core_high
  puts [format "Window: ring registers %.3f to %.3f ns in shift, core %.3f to %.3f ns" \
    $ring_low $ring_high $core_low $core_high]
  if { $ring_low <= $core_low && $ring_high < $core_high - 0.2 } {
    lassign [window_pass_ring_slacks $ring_root] setup hold
    set hold_all [worst_slack -min]
    set name [window_ring_delay $ring_root window_ring_delay_pass]
    set after [window_pass_spread $::window_scene]
    set after_fast [window_pass_spread fast]
    lassign [window_pass_ring_slacks $ring_root] setup_after hold_after
    set hold_all_after [worst_slack -min]
    puts [format "Window: delay gate %s at the ring clock mux, group 0 %.3f -> %.3f ns slow, %.3f -> %.3f ns fast,\
      ring setup %.3f -> %.3f ns, hold %.3f -> %.3f ns, worst hold %.3f -> %.3f ns" $name $spread $after $fast \
      $after_fast $setup $setup_after $hold $hold_after $hold_all $hold_all_after]
    if { $after > $spread - 0.005 || $after_fast > $::window_pass_goal || $setup_after < min($setup, 0.3)
         || $hold_after < min($hold, 0.1) || $hold_all_after < min($hold_all, 0.1) } {
      window_ring_undo $ring_root $name
      puts "Window: delay gate $name taken out again"
    }
  }
  set ::window_keep_limit $::window_pass_goal
  window_edges $::window_pass_goal
  window_report "after this pass's trim" [window_measure]
  puts [format "Window after this pass's trim: group 0 %.3f ns at the fast corner" [window_pass_spread fast]]
}
window_pass_trim u_test_clocks.u_ring_mux.u_cell
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Partition boundary budgets
# Flat timing gives each partition pin 4.0 ns outside the partition at the
# slow corner: from the partitions' mean register clock to an input pin, and
# from an output pin to the end of its path. This view has each partition's
# timing view, whose clock pin carries the tree inside it as a shortest and
# a longest clock tree path, so the mean register clock is read as the
# clock pin's arrival plus the two paths' midpoint. On release 1.3's layout
# that read within 0.01 ns of flat timing's mean. The view also reads about
# 5% later than sign-off (the flow's derate), so the target below leaves
# room for the reroute. On each pin over the target, the top's cells on the
# outside part of its worst path are tried one drive strength up, largest
# stage delay first, and a register output over the slew setting takes a
# drive-8 buffer. A change stays where it shortens the outside part by 2 ps
# or more, keeps hold at its loads at the hold floor (or what it had) and
# keeps setup through its drivers at the setup floor (or what it had).
set ::eco_budget_limit 4.0
set ::eco_budget_target 3.8
set ::eco_budget_hold_floor 0.1
set ::eco_budget_setup_floor 0.12
set ::eco_budget_slew 0.4
set ::eco_budget_skipped {clk test_clk rst_n test_mode scan_en scan_in* scan_out*}

# Midpoint of the partition's clock tree paths at the slow corner
proc eco_budget_tree { } {
  set file $::env(PARTITION_VIEWS)/$::env(PARTITION_MASTER)_slow.lib
  set stream [open $file]
  set text [read $stream]
  close $stream
  if { ![regexp {pin\("?clk"?\)\s*\{(.*?)\n    \}} $text -> clock]
       || ![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $clock -> low]
       || ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $clock -> high] } {
    error "ECO: no clock tree paths at the clock pin in $file"
  }
  puts [format "ECO: partition clock tree paths %.3f to %.3f ns in %s" $low $high $file]
  return [expr { ($low + $high) / 2.0 }]
}

# Functional pins of every partition
proc eco_budget_pins { } {
  set pins {}
  foreach cell [get_cells -filter "ref_name==$::env(PARTITION_MASTER)"] {
    foreach pin [get_pins -of_objects $cell] {
      set port [get_property $pin lib_pin_name]
      set skip 0
      foreach pattern $::eco_budget_skipped {
        if { [string match $pattern $port] } {
          set skip 1
        }
      }
      if { !$skip } {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# Mean register clock of each partition at the slow corner
proc eco_budget_means { } {
  set tree [eco_budget_tree]
  set means [dict create]
  foreach cell [get_cells -filter "ref_name==$::env(PARTITION_MASTER)"] {
    set pin [get_pins [get_full_name $cell]/clk]
    sta::redirect_string_begin
    report_arrival -scene slow -digits 4 $pin
    set text [sta::redirect_string_end]
    if { ![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late] } {
      error "ECO: clk does not reach [get_full_name $pin]"
    }
    dict set means [get_full_name $cell] [expr { ($early + $late) / 2.0 + $tree }]
  }
  return $means
}

# Outside part of a pin's worst path, and the top's cells on it
# Returns the time and a list of {instance output stage-delay}.
proc eco_budget_outside { pin mean } {
  set input [expr { [get_property $pin direction] eq "input" }]
  if { $input } {
    set paths [find_timing_paths -to $pin -path_delay max -scenes slow -group_path_count 1 -endpoint_path_count 1]
  } else {
    set paths [find_timing_paths -through $pin -path_delay max -scenes slow -group_path_count 1 \
      -endpoint_path_count 1]
  }
  if { ![llength $paths] } {
    return {}
  }
  set points [get_property [lindex $paths 0] points]
  set name [get_full_name $pin]
  set index -1
  set arrivals {}
  set pins {}
  foreach point $points {
    set point_pin [get_property $point pin]
    lappend arrivals [get_property $point arrival]
    lappend pins $point_pin
    if { [get_full_name $point_pin] eq $name } {
      set index [expr { [llength $pins] - 1 }]
    }
  }
  if { $index < 0 } {
    return {}
  }
  if { $input } {
    set outside [expr { [lindex $arrivals $index] - $mean }]
    set range [list 0 [expr { $index - 1 }]]
  } else {
    set outside [expr { [lindex $arrivals end] - [lindex $arrivals $index] }]
    set range [list [expr { $index + 1 }] [expr { [llength $pins] - 1 }]]
  }
  set cells {}
  lassign $range first last
  for { set i [expr { $first }] } { $i <= $last } { incr i } {
    set point_pin [lindex $pins $i]
    if { [sta::Pin_is_top_level_port $point_pin] || [get_property $point_pin direction] ne "output" } {
      continue
    }
    set iterm [sta::sta_to_db_pin $point_pin]
    if { $iterm eq "NULL" } {
      continue
    }
    set inst [$iterm getInst]
    if { [[$inst getMaster] getType] ne "CORE" || [[$iterm getNet] getSigType] eq "CLOCK" } {
      continue
    }
    set stage [expr { $i > 0 ? [lindex $arrivals $i] - [lindex $arrivals [expr { $i - 1 }]] : 0.0 }]
    lappend cells [list [$inst getName] [[$iterm getMTerm] getName] $stage]
  }
  return [list $outside $cells]
}

# Next drive strength of a logic cell or buffer
proc eco_budget_larger { master } {
  if { ![regexp {^(sg13g2_\w+)_([0-9]+)$} $master -> family drive] || [string match *dlygate* $family]
       || [string match *lgcp* $family] } {
    return ""
  }
  foreach size {2 4 8 16} {
    if { $size > $drive && [[ord::get_db] findMaster ${family}_$size] ne "NULL" } {
      return ${family}_$size
    }
  }
  return ""
}

# Least setup slack at the drivers of a cell's inputs
proc eco_budget_drivers { inst } {
  set slack 1e9
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" } {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if { $driver ne "NULL" } {
      set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
      set slack [expr { min($slack, [get_property $pin slack_max]) }]
    }
  }
  return $slack
}

# One change on a cell of the path, undone where it does not serve
proc eco_budget_try { pin mean name output before } {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  set out_pin [get_pins "$name/$output"]
  set hold [eco_load_hold $out_pin]
  set setup [eco_budget_drivers $inst]
  set larger [eco_budget_larger $master]
  if { $larger ne "" } {
    replace_cell [get_cells $name] $larger
    set undo [list replace_cell [get_cells $name] $master]
    set label "$name $master -> $larger"
  } elseif { [$inst findITerm CLK] ne "NULL" && [get_property $out_pin slew_max] > $::eco_budget_slew } {
    set net [[$inst findITerm $output] getNet]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] -buffer_name eco_budget_drive \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $out_pin] -filter "direction==input"]]
    if { [llength $buffer] != 1 } {
      error "ECO: no single buffer after $name/$output"
    }
    set undo [list remove_buffers $buffer]
    set hold_pin [get_pins -of_objects $buffer -filter "direction==output"]
    set label "sg13g2_buf_8 after $name/$output"
  } else {
    return ""
  }
  set after [lindex [eco_budget_outside $pin $mean] 0]
  set hold_after [eco_load_hold [expr { [info exists hold_pin] ? $hold_pin : $out_pin }]]
  set setup_after [eco_budget_drivers $inst]
  if { $after eq "" || $after > $before - 0.002 || $hold_after < min($::eco_budget_hold_floor, $hold)
       || $setup_after < min($::eco_budget_setup_floor, $setup) } {
    eval $undo
    return ""
  }
  puts [format "ECO: %s, %s outside %.3f -> %.3f ns, hold %.3f ns" $label [get_full_name $pin] $before $after \
    $hold_after]
  return $after
}

# Every pin over the target
proc eco_budgets { } {
  set means [eco_budget_means]
  set over {}
  set worst 0.0
  foreach pin [eco_budget_pins] {
    set instance [get_full_name [get_cells -of_objects $pin]]
    set reading [eco_budget_outside $pin [dict get $means $instance]]
    if { $reading eq "" } {
      continue
    }
    set outside [lindex $reading 0]
    set worst [expr { max($worst, $outside) }]
    if { $outside > $::eco_budget_target } {
      lappend over [list $pin $outside]
    }
  }
  puts [format "ECO: %d partition pins over %.2f ns outside at the slow corner, worst %.3f ns" [llength $over] \
    $::eco_budget_target $worst]
  set changed 0
  foreach item [lsort -real -decreasing -index 1 $over] {
    lassign $item pin start
    set mean [dict get $means [get_full_name [get_cells -of_objects $pin]]]
    set tried {}
    set outside $start
    for { set step 0 } { $step < 16 && $outside > $::eco_budget_target } { incr step } {
      lassign [eco_budget_outside $pin $mean] outside cells
      set best ""
      foreach cell [lsort -real -decreasing -index 2 $cells] {
        if { [lsearch -exact $tried [lindex $cell 0]] < 0 } {
          set best $cell
          break
        }
      }
      if { $best eq "" } {
        break
      }
      lassign $best name output
      lappend tried $name
      set after [eco_budget_try $pin $mean $name $output $outside]
      if { $after ne "" } {
        set outside $after
        incr changed
      }
    }
    puts [format "ECO: %s outside %.3f -> %.3f ns at the slow corner" [get_full_name $pin] $start $outside]
  }
  puts "ECO: $changed changes for the partition boundary budgets"
}

# Worst outside part of any pin
proc eco_budget_worst { } {
  set means [eco_budget_means]
  set worst 0.0
  set at ""
  foreach pin [eco_budget_pins] {
    set reading [eco_budget_outside $pin [dict get $means [get_full_name [get_cells -of_objects $pin]]]]
    if { $reading ne "" && [lindex $reading 0] > $worst } {
      set worst [lindex $reading 0]
      set at [get_full_name $pin]
    }
  }
  return [list $worst $at]
}
eco_budgets
lassign [eco_budget_worst] worst at
puts [format "ECO: worst partition pin %.3f ns outside at the slow corner, at %s, limit %.1f ns" $worst $at \
  $::eco_budget_limit]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Group 0's shift window within its limit
window_check "this pass"
