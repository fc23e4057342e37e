# Gate sizes on the last setup paths

# Setup paths within 0.12 ns of missing after the repairs
# The repairs work in the flow's merged constraints, which read the fold RAM
# write paths up to 0.4 ns better than the func mode at sign-off. Each gate
# on the worst path of an endpoint within the margin, launching register
# included, is tried one drive strength up, and each delay cell as the next
# shorter one. Sizes only, so that every wire keeps its parasitics. A size
# stays when it raises the endpoint's slack by 2 ps or more, keeps 0.05 ns of
# hold through the gate (or what it had) and lowers no path through the
# gate's drivers below the margin, and an endpoint takes no more sizes once
# it reaches the margin. Clock cells, gates, RAMs and partitions are left
# alone.
set setup_margin 0.12
set hold_floor 0.05
set shorter [dict create sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 \
  sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1]

# Next size of a gate, or nothing
proc eco_next_size { master shorter } {
  if { [dict exists $shorter $master] } {
    return [dict get $shorter $master]
  }
  if { ![regexp {^(sg13g2_\w+)_([0-9]+)$} $master -> family drive] || [string match *dlygate* $family] } {
    return ""
  }
  foreach size {2 4 8 16} {
    if { $size > $drive && [[ord::get_db] findMaster ${family}_$size] ne "NULL" } {
      return ${family}_$size
    }
  }
  return ""
}

# Worst setup slack at the drivers of a gate's inputs
proc eco_input_slack { inst } {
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

# Sizes on the worst paths, in a proc of its own
# The ECO driver keeps its record of the instances in global variables, which
# this loop must not overwrite.
proc eco_size_worst_paths { setup_margin hold_floor shorter } {
  # Read the 100 worst endpoints and the gates on their paths
  # Path objects do not outlive a netlist change, so every path is read into
  # instances and pin names before the first size is tried.
  set paths {}
  foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                  -slack_max $setup_margin] {
    lappend paths [list $path [get_property $path slack]]
  }
  set endpoints [dict create]
  foreach item [lsort -real -index 1 $paths] {
    set path [lindex $item 0]
    set name [get_full_name [get_property $path endpoint]]
    if { [dict exists $endpoints $name] || [dict size $endpoints] >= 100 } {
      continue
    }
    set gates {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if { [sta::Pin_is_top_level_port $pin] || [get_property $pin direction] ne "output" } {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      lappend gates [list [$iterm getInst] [[$iterm getMTerm] getName]]
    }
    set end [get_property $path endpoint]
    if { [sta::Pin_is_top_level_port $end] } {
      set end [list port $name]
    } else {
      set iterm [sta::sta_to_db_pin $end]
      set end [list [$iterm getInst] [[$iterm getMTerm] getName]]
    }
    dict set endpoints $name [list $end $gates]
  }
  set paths {}
  puts "ECO: [dict size $endpoints] endpoints within $setup_margin ns of missing setup"

  set tried {}
  set sized 0
  dict for {name item} $endpoints {
    lassign $item end gates
    lassign $end inst pin
    set endpoint [expr { $inst eq "port" ? [get_ports $pin] : [get_pins "[$inst getName]/$pin"] }]
    set start [get_property $endpoint slack_max]
    foreach gate $gates {
      if { [get_property $endpoint slack_max] >= $setup_margin } {
        break
      }
      lassign $gate inst output
      set old [[$inst getMaster] getName]
      if { [lsearch -exact $tried [$inst getName]] >= 0 || [[[$inst findITerm $output] getNet] getSigType] eq "CLOCK"
           || [string match *lgcp* $old] } {
        continue
      }
      lappend tried [$inst getName]
      set new [eco_next_size $old $shorter]
      if { $new eq "" } {
        continue
      }
      set before [get_property $endpoint slack_max]
      set hold [get_property [get_pins "[$inst getName]/$output"] slack_min]
      set input [eco_input_slack $inst]
      replace_cell [get_cells [$inst getName]] $new
      set after [get_property $endpoint slack_max]
      set after_hold [get_property [get_pins "[$inst getName]/$output"] slack_min]
      set after_input [eco_input_slack $inst]
      if { $after < $before + 0.002 || $after_hold < min($hold_floor, $hold)
           || $after_input < min($setup_margin, $input) } {
        replace_cell [get_cells [$inst getName]] $old
        continue
      }
      puts [format "ECO: %s %s -> %s, %s setup %.3f -> %.3f ns" [$inst getName] $old $new $name $before $after]
      incr sized
    }
    puts [format "ECO: %s setup %.3f -> %.3f ns" $name $start [get_property $endpoint slack_max]]
  }
  puts "ECO: $sized gates sized on the worst setup paths"
}
eco_size_worst_paths $setup_margin $hold_floor $shorter

# Hold once more, after the trim and the sizes
eco_hold_delays
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Clock wire to the ADC lane registers after routing
# On release 1.1's layout a lane branch ran 3.75 mm round u_chan0 because
# the channels' junction was full (probe detour-1), where about 1.1 mm down
# the centre channel would do. Every clock net between the core clock mux and
# a lane register is found from the registers, and one routed longer than
# 1.5 times its pins' span plus 200 um stops the ECO.
proc eco_routed_lane_clock { } {
  set ratio 1.5
  set slack 200.0
  set nets {}
  foreach register [get_cells u_adc_capture.lane_pipe*] {
    set inst [sta::sta_to_db_inst $register]
    if { [$inst findITerm CLK] eq "NULL" } {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    while { $net ne "NULL" && [lsearch -exact $nets $net] < 0 } {
      lappend nets $net
      set driver [$net getFirstOutput]
      if { $driver eq "NULL" } {
        break
      }
      set cell [$driver getInst]
      set master [[$cell getMaster] getName]
      if { [string match *lgcp* $master] } {
        set net [[$cell findITerm CLK] getNet]
      } elseif { [regexp {^sg13g2_(buf|inv|dlygate)} $master] } {
        set net [[$cell findITerm A] getNet]
      } else {
        break
      }
    }
  }
  if { ![llength $nets] } {
    error "ECO: no clock net found to the ADC lane registers"
  }
  set names [lmap net $nets { $net getName }]
  set file $::env(REPORTS_DIR)/eco_lane_clock.csv
  suppress_message GRT 240
  report_wire_length -net $names -detailed_route -file $file
  unsuppress_message GRT 240
  set lengths [dict create]
  set stream [open $file]
  foreach line [split [read $stream] "\n"] {
    if { [regexp {^drt: (\S+) ([0-9.]+) } $line -> name length] && $name in $names } {
      dict set lengths $name $length
    }
  }
  close $stream
  if { [dict size $lengths] != [llength $names] } {
    error "ECO: routed lengths of [dict size $lengths] of the [llength $names] lane clock nets"
  }
  set worst ""
  set worst_excess -1e9
  foreach net $nets {
    set box [$net getTermBBox]
    set span [ord::dbu_to_microns [expr { [$box dx] + [$box dy] }]]
    set excess [expr { [dict get $lengths [$net getName]] - ($ratio * $span + $slack) }]
    if { $excess > $worst_excess } {
      set worst $net
      set worst_excess $excess
      set worst_span $span
    }
  }
  set length [dict get $lengths [$worst getName]]
  puts [format "ECO: %d clock nets to the lane registers, %s routed over %.1f um for a %.1f um span, limit %.1f um" \
    [llength $names] [$worst getName] $length $worst_span [expr { $ratio * $worst_span + $slack }]]
  if { $worst_excess > 0 } {
    error "ECO: the lane clock net [$worst getName] runs [format %.1f $length] um for a [format %.1f $worst_span] um span"
  }
}
