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
# both on run rel11's routed top).
set eco_margin_skew 0.17
set eco_margin_recovery 0.3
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


# Group 0's shift window after the sizes
window_check "this pass" $window_start
