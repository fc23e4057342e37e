# Useful skew and hold delays on the last setup paths

# Paths within 0.3 ns of missing setup after the repairs, as pairs of start
# and end instances under their odb names. The flow's merged constraints read
# these paths about 0.2 ns better than the func mode at sign-off.
proc eco_failing_pairs { count } {
  sta::redirect_string_begin
  report_checks -path_delay max -group_path_count $count -slack_max 0.3 -format short
  set text [sta::redirect_string_end]
  set pairs {}
  set start ""
  foreach line [split $text "\n"] {
    if { [regexp {^Startpoint: (\S+)} $line -> name] } {
      set start $name
    } elseif { [regexp {^Endpoint: (\S+)} $line -> name] && $start ne "" } {
      lappend pairs [string map {[ \\[ ] \\]} $start] [string map {[ \\[ ] \\]} $name]
      set start ""
    }
  }
  return $pairs
}
proc eco_is_delay { inst } {
  return [string match sg13g2_dlygate* [[$inst getMaster] getName]]
}
proc eco_output_slack { inst kind } {
  return [get_property [get_pins "[$inst getName]/X"] slack_$kind]
}
# Worst setup and hold at the registers of a leaf; a leaf that also clocks a
# RAM or a gate reads as unusable
proc eco_sink_slacks { leaf } {
  set setup 1e9
  set hold 1e9
  foreach iterm [[[$leaf findITerm X] getNet] getITerms] {
    if { ![$iterm isInputSignal] } { continue }
    set sink [$iterm getInst]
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
# leaf's registers and leaves their hold at 0.08 ns or more.
proc eco_trim_clock { leaf from to } {
  set driver [[[$leaf findITerm A] getNet] getFirstOutput]
  lassign [eco_sink_slacks $leaf] setup hold
  while { $driver ne "NULL" && [string match skew_delay* [[$driver getInst] getName]] } {
    set inst [$driver getInst]
    set old [[$inst getMaster] getName]
    if { [string match $from $old] } {
      replace_cell [get_cells [$inst getName]] $to
      lassign [eco_sink_slacks $leaf] after_setup after_hold
      if { $after_setup <= $setup + 0.01 || $after_hold < min(0.08, $hold) } {
        replace_cell [get_cells [$inst getName]] $old
        puts "ECO: [$inst getName] $old kept: setup $setup -> $after_setup, hold $hold -> $after_hold\
          at [$leaf getName]"
        return
      }
      puts "ECO: [$inst getName] $old -> $to at [$leaf getName]: setup $setup -> $after_setup,\
        hold $hold -> $after_hold"
      set setup $after_setup
      set hold $after_hold
    }
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
  }
}

# A pair's data delays, launching leaf and capturing leaf
proc eco_fix_pair { start end } {
  global done
  set launch [[ord::get_db_block] findInst $start]
  set capture [[ord::get_db_block] findInst $end]
  if { $launch eq "NULL" || $capture eq "NULL" || [$launch findITerm Q] eq "NULL" } {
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
    eco_trim_clock [$leaf getInst] sg13g2_dlygate* sg13g2_buf_8
  }
  if { [$capture findITerm CLK] ne "NULL" } {
    set leaf [[[$capture findITerm CLK] getNet] getFirstOutput]
    if { $leaf ne "NULL" && [lsearch -exact $done [[$leaf getInst] getName]] < 0 } {
      lappend done [[$leaf getInst] getName]
      eco_trim_clock [$leaf getInst] sg13g2_buf_8 sg13g2_dlygate4sd1_1
    }
  }
}

set done {}
foreach {start end} [eco_failing_pairs 50] {
  eco_fix_pair $start $end
}

# Last endpoints of the trial run eco-top-6d
# The fold engine's write path from product_im[1][1] reads more than 0.3 ns
# of slack in the flow's view but missed by 0.169 ns at sign-off.
eco_fix_pair {u_fold_engine.product_im\[1\]\[1\]$_DFF_P_} \
  {u_fold_engine.g_ram\[1\].u_fold_ram.write_data_q\[29\]$_SDFF_PN0_}
eco_fix_pair {u_fold_engine.product_im\[1\]\[1\]$_DFF_P_} \
  {u_fold_engine.g_ram\[1\].u_fold_ram.write_data_q\[28\]$_SDFF_PN0_}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
