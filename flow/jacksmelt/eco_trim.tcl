# Useful skew and hold delays on the last setup paths

source [file join [file dirname [info script]] eco_window.tcl]

# Pairs of start and end registers on the worst setup paths
# Ports at either end are left out.
proc eco_failing_pairs { count margin args } {
  set pairs [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 \
                  -slack_max $margin {*}$args] {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    if { [sta::Pin_is_top_level_port $start] || [sta::Pin_is_top_level_port $end] } {
      continue
    }
    set launch [sta::sta_to_db_inst [get_cells -of_objects $start]]
    set capture [sta::sta_to_db_inst [get_cells -of_objects $end]]
    dict set pairs "[$launch getName] [$capture getName]" [list $launch $capture]
  }
  return [dict values $pairs]
}
proc eco_is_delay { inst } {
  return [string match sg13g2_dlygate* [[$inst getMaster] getName]]
}
proc eco_output_slack { inst kind } {
  return [get_property [get_pins "[$inst getName]/X"] slack_$kind]
}

# Registers of a leaf, by their clock pins
proc eco_leaf_sinks { leaf } {
  set sinks {}
  foreach iterm [[[$leaf findITerm X] getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      lappend sinks [$iterm getInst]
    }
  }
  return $sinks
}
proc eco_leaf_pins { leaf } {
  set pins {}
  foreach sink [eco_leaf_sinks $leaf] {
    if { [$sink findITerm CLK] ne "NULL" } {
      lappend pins [get_pins "[$sink getName]/CLK"]
    }
  }
  return $pins
}

# Worst setup and hold at the registers of a leaf; a leaf that also clocks a
# RAM or a gate reads as unusable
proc eco_sink_slacks { leaf } {
  set setup 1e9
  set hold 1e9
  foreach sink [eco_leaf_sinks $leaf] {
    if { [$sink findITerm D] eq "NULL" || [$sink findITerm Q] eq "NULL" } {
      return {-1e9 -1e9}
    }
    foreach pin {D Q} {
      set pin [get_pins [$sink getName]/$pin]
      set setup [expr { min($setup, [get_property $pin slack_max]) }]
      set hold [expr { min($hold, [get_property $pin slack_min]) }]
    }
  }
  return [list $setup $hold]
}

# Trim cells ahead of a leaf buffer, nearest first
# A buffer or delay cell whose output drives only the next cell toward the
# leaf serves that leaf alone. A leaf hung straight from a branch net has
# none and cannot be moved here.
proc eco_trim_cells { leaf } {
  set cells {}
  set inst $leaf
  while { 1 } {
    set net [[$inst findITerm A] getNet]
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || [llength [$net getITerms]] != 2 } {
      break
    }
    set inst [$driver getInst]
    if { ![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]] } {
      break
    }
    lappend cells $inst
  }
  return $cells
}

# Shorter hold delay on a data path, kept only where hold still holds
# The hold repair at global routing put delay cells at registers whose other
# paths have since gained hold margin: each is tried as a buffer, then as
# shorter delay cells, and the first that leaves 0.08 ns of hold stays.
proc eco_trim_data_delay { inst } {
  set name [$inst getName]
  set old [[$inst getMaster] getName]
  set before [eco_output_slack $inst min]
  foreach master {sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1} {
    if { $master eq $old } { break }
    replace_cell [get_cells $name] $master
    set after [eco_output_slack $inst min]
    if { $after >= 0.08 } {
      puts "ECO: $name $old -> $master, hold slack $before -> $after"
      return
    }
  }
  replace_cell [get_cells $name] $old
  puts "ECO: $name $old kept, hold slack $before"
}

# Trim delays of a clock leaf, one cell at a time
# A launching leaf's delay cells become drive-8 buffers (earlier launch); a
# capturing leaf's buffers become delay cells (later capture). Each step
# stays only while it raises the worst setup slack into and out of the
# leaf's registers and leaves their hold at 0.08 ns or more. The steps kept
# are listed for group 0's window.
proc eco_trim_clock { leaf from to } {
  global moves
  lassign [eco_sink_slacks $leaf] setup hold
  set changes {}
  foreach inst [eco_trim_cells $leaf] {
    set old [[$inst getMaster] getName]
    if { ![string match $from $old] } {
      continue
    }
    replace_cell [get_cells [$inst getName]] $to
    lassign [eco_sink_slacks $leaf] after_setup after_hold
    if { $after_setup <= $setup + 0.01 || $after_hold < min(0.08, $hold) } {
      replace_cell [get_cells [$inst getName]] $old
      puts "ECO: [$inst getName] $old kept: setup $setup -> $after_setup, hold $hold -> $after_hold\
        at [$leaf getName]"
      break
    }
    puts "ECO: [$inst getName] $old -> $to at [$leaf getName]: setup $setup -> $after_setup,\
      hold $hold -> $after_hold"
    lappend changes [$inst getName] $old
    set setup $after_setup
    set hold $after_hold
  }
  if { [llength $changes] } {
    lappend moves [list $leaf $changes]
  }
}
proc eco_trim_undo { changes } {
  foreach {name master} $changes {
    replace_cell [get_cells $name] $master
  }
}

# A pair's data delays, launching leaf and capturing leaf
proc eco_fix_pair { launch capture } {
  global done
  if { [$launch findITerm Q] eq "NULL" } {
    return
  }
  set candidates {}
  foreach iterm [[[$launch findITerm Q] getNet] getITerms] {
    if { [$iterm isInputSignal] && [eco_is_delay [$iterm getInst]] } {
      lappend candidates [$iterm getInst]
    }
  }
  if { [$capture findITerm D] ne "NULL" } {
    set driver [[[$capture findITerm D] getNet] getFirstOutput]
    if { $driver ne "NULL" && [eco_is_delay [$driver getInst]] } {
      lappend candidates [$driver getInst]
    }
  }
  foreach inst $candidates {
    if { [lsearch -exact $done [$inst getName]] < 0 } {
      lappend done [$inst getName]
      eco_trim_data_delay $inst
    }
  }
  set leaf [[[$launch findITerm CLK] getNet] getFirstOutput]
  if { $leaf ne "NULL" && [lsearch -exact $done [[$leaf getInst] getName]] < 0 } {
    lappend done [[$leaf getInst] getName]
    eco_trim_clock [$leaf getInst] sg13g2_dlygate* sg13g2_buf_2
  }
  if { [$capture findITerm CLK] ne "NULL" } {
    set leaf [[[$capture findITerm CLK] getNet] getFirstOutput]
    if { $leaf ne "NULL" && [lsearch -exact $done [[$leaf getInst] getName]] < 0 } {
      lappend done [[$leaf getInst] getName]
      eco_trim_clock [$leaf getInst] sg13g2_buf_2 sg13g2_dlygate4sd1_1
    }
  }
}

# Group 0's window before the trim, with the ring registers brought to the
# core tree on the sign-off parasitics
set ::eco_window_start [window_report "before the ECO's trims" [window_measure]]
set ring_steps [window_ring_follow u_test_clocks.u_ring_mux.u_cell {} {}]
puts "ECO: $ring_steps delay gates at the ring clock mux's test input"
window_trim u_test_clocks.u_ring_mux.u_cell

# Edges to 0.02 ns inside the limit, for the shift phase script's reading and
# the second pass; every later move is kept within that as well
set ::window_keep_limit [expr { $::window_limit - 0.02 }]
window_edges $::window_keep_limit
set window [window_measure]
window_report "before the useful skew trim" $window
set moves {}
set done {}

# Probe of the guard, never in a run of record
# ECO_WINDOW_FORCE puts a long delay cell ahead of the leaf of group 0's
# latest register. It is tried as a move first, which the guard must undo,
# and then forced in, which must stop the stage.
if { [info exists ::env(ECO_WINDOW_FORCE)] } {
  lassign [window_spread $window] spread earliest latest
  set register [sta::sta_to_db_inst [get_cells -of_objects [get_pins $latest]]]
  set probe_leaf [[[[$register findITerm CLK] getNet] getFirstOutput] getInst]
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins "[$probe_leaf getName]/A"] \
    -buffer_name eco_window_probe
  set probe [[[$probe_leaf findITerm A] getNet] getFirstOutput]
  puts "ECO: probe [[$probe getInst] getName] sg13g2_dlygate4sd3_1 ahead of [$probe_leaf getName]"
  lappend moves [list $probe_leaf [list probe [[$probe getInst] getName]]]
}

# Setup paths within 0.3 ns after the repairs
# The flow's merged constraints read these paths about 0.2 ns better than
# the func mode at sign-off, and the fold RAM write paths up to 0.4 ns
# better, so those are taken to 0.5 ns.
foreach pair [eco_failing_pairs 50 0.3] {
  eco_fix_pair {*}$pair
}
foreach pair [eco_failing_pairs 50 0.5 -to [get_cells u_fold_engine.g_ram*.u_fold_ram.write_data_q*]] {
  eco_fix_pair {*}$pair
}

# Hold every leaf move to group 0's window
# The moves were judged in the flow's mode; here they are taken again in
# order in shift mode, and a move that takes the window over its limit is
# undone.
window_shift_mode
set kept 0
foreach move $moves {
  lassign $move leaf changes
  if { [lindex $changes 0] eq "probe" } {
    set undo [list remove_buffers [get_cells [lindex $changes 1]]]
    set label "probe cell ahead of [$leaf getName]"
  } else {
    set undo [list eco_trim_undo $changes]
    set label "trim of [$leaf getName] ([expr { [llength $changes] / 2 }] cells)"
  }
  if { [window_keep window [eco_leaf_pins $leaf] $undo $label] } {
    puts [format "ECO: %s kept, group 0 %.3f ns" $label [lindex [window_spread $window] 0]]
    incr kept
  }
}
window_flow_mode
puts "ECO: $kept of [llength $moves] leaf moves kept in group 0's window"

if { [info exists ::env(ECO_WINDOW_FORCE)] } {
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins "[$probe_leaf getName]/A"] \
    -buffer_name eco_window_probe
  puts "ECO: probe delay cell forced in ahead of [$probe_leaf getName]"
}
window_check "the useful skew trim" $::eco_window_start
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
