# Group 0 shift window

# Settings are global because the route stage sources its hooks inside a proc
set ::window_limit 0.5
# A move is kept within this; the ECO sets it below the limit
if { ![info exists ::window_keep_limit] } {
  set ::window_keep_limit $::window_limit
}
set ::window_scene slow
set ::window_clock group0_window
set ::window_gate {u_test_clocks.g_group\[0\].u_shift_gate.u_cell/GCLK}

# Shift mode with a clock of its own at group 0's shift gate
# The generated shift clock carries its source latency from tck, which differs
# between the two corners in session, so a plain clock at the gate output is
# timed instead. The caller sets its own mode again afterwards.
proc window_shift_mode { } {
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
  create_clock -name $::window_clock -period 50.0 -add [get_pins $::window_gate]
  set_propagated_clock [get_clocks $::window_clock]
}

proc window_flow_mode { } {
  delete_clock [get_clocks $::window_clock]
  unset_case_analysis [get_ports {test_mode scan_en}]
}

# Register clock pins of group 0
# Every register clock pin of the top but the clock gates, the RAMs and the
# partitions, as the shift phase script counts them. Pins the gate's clock
# does not reach (the phase divider on tck) drop out when read.
proc window_pins { } {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if { [string match *lgcp* $master] || [string match RM_IHPSG13* $master]
         || $master eq $::env(PARTITION_MASTER) } {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

# Late rising arrivals at the slow corner, by pin name
proc window_read { arrivals pins } {
  set pattern "\\($::window_clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)"
  foreach pin $pins {
    sta::redirect_string_begin
    report_arrival -scene $::window_scene -digits 4 $pin
    set text [sta::redirect_string_end]
    if { [regexp $pattern $text -> early late] } {
      dict set arrivals [get_full_name $pin] $late
    }
  }
  return $arrivals
}

# Spread of the late arrivals, with the earliest and latest pins
proc window_spread { arrivals } {
  set earliest ""
  set latest ""
  dict for {pin arrival} $arrivals {
    if { $earliest eq "" || $arrival < [dict get $arrivals $earliest] } {
      set earliest $pin
    }
    if { $latest eq "" || $arrival > [dict get $arrivals $latest] } {
      set latest $pin
    }
  }
  if { $earliest eq "" } {
    error "Window: the clock at $::window_gate reaches no register of group 0"
  }
  set spread [expr { [dict get $arrivals $latest] - [dict get $arrivals $earliest] }]
  return [list $spread $earliest $latest]
}

# Measure the whole window, in shift mode
proc window_measure { } {
  window_shift_mode
  set arrivals [window_read {} [window_pins]]
  window_flow_mode
  return $arrivals
}

proc window_report { label arrivals } {
  lassign [window_spread $arrivals] spread earliest latest
  puts [format "Window %s: group 0 %.3f ns over %d registers at the %s corner, limit %.3f ns\
    (earliest %s %.3f ns, latest %s %.3f ns)" $label $spread [dict size $arrivals] $::window_scene \
    $::window_limit $earliest [dict get $arrivals $earliest] $latest [dict get $arrivals $latest]]
  return $spread
}

# Keep a leaf move only while the window stays within the limit, or narrows
# Run in shift mode after the move. The leaf's own registers are read again;
# the others keep their last reading, and the check at the end of the stage
# reads every register. An undone move is read again as well.
proc window_keep { arrivals_name pins undo label } {
  upvar 1 $arrivals_name arrivals
  set before [lindex [window_spread $arrivals] 0]
  set trial [window_read $arrivals $pins]
  set after [lindex [window_spread $trial] 0]
  if { $after <= $::window_keep_limit || $after <= $before } {
    set arrivals $trial
    return 1
  }
  uplevel 1 $undo
  set arrivals [window_read $arrivals $pins]
  puts [format "Window: %s undone, group 0 %.3f -> %.3f ns, limit %.3f ns" $label $before $after \
    $::window_limit]
  return 0
}

# Stop the stage on a window over the limit
# A window that came in over the limit stops the stage only if the stage
# widened it by more than 0.02 ns, which the ECO's data path changes can do
# through the load they put on the tree.
proc window_check { stage { start 0.0 } } {
  set spread [window_report "after $stage" [window_measure]]
  if { $spread > max($::window_limit, $start + 0.02) } {
    error [format "Window: %s leaves group 0's shift window at %.3f ns, over its limit of %.3f ns" \
      $stage $spread $::window_limit]
  }
}

# Clock source of a net, through buffers, delay cells and clock gates
proc window_root { net } {
  while { 1 } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match *lgcp* $master] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^sg13g2_(buf|inv|dlygate)} $master] } {
      set net [[$inst findITerm A] getNet]
    } else {
      return [$inst getName]
    }
  }
}

# Earliest and latest arrival in shift of the ring and of the core registers
proc window_ring_spans { ring_root } {
  set sides [dict create]
  foreach pin [window_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set root [window_root [[$inst findITerm CLK] getNet]]
    dict set sides [get_full_name $pin] [expr { $root eq $ring_root ? "ring" : "core" }]
  }
  set spans [dict create ring {1e9 -1e9} core {1e9 -1e9}]
  dict for {name arrival} [window_measure] {
    set side [dict get $sides $name]
    lassign [dict get $spans $side] low high
    dict set spans $side [list [expr { min($low, $arrival) }] [expr { max($high, $arrival) }]]
  }
  return [concat [dict get $spans ring] [dict get $spans core]]
}

# A delay gate at the ring clock mux's test input, which carries group 0's
# clock in shift and capture only
# A name already taken (an earlier stage's gate) gets a number added, since
# dbInst_create returns NULL on a name in use.
proc window_ring_delay { ring_root name } {
  set block [ord::get_db_block]
  set mux [$block findInst $ring_root]
  set pin [$mux findITerm A1]
  set net [$pin getNet]
  set base $name
  set index 0
  while { [$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL" } {
    incr index
    set name ${base}_$index
  }
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd1_1] $name]
  set input [odb::dbNet_create $block ${name}_net]
  $input setSigType CLOCK
  $pin disconnect
  $pin connect $input
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $input
  lassign [$mux getLocation] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  return $name
}

# Take a ring delay gate out again, in the database, as it was put in
proc window_ring_undo { ring_root name } {
  set block [ord::get_db_block]
  set pin [[$block findInst $ring_root] findITerm A1]
  set cell [$block findInst $name]
  set input [$pin getNet]
  set net [[$cell findITerm A] getNet]
  $pin disconnect
  [$cell findITerm A] disconnect
  [$cell findITerm X] disconnect
  $pin connect $net
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $input
}

# Bring the ring registers to the core registers in shift
# A step is made while the ring's earliest arrival is more than 0.15 ns
# before the core's and its latest more than 0.25 ns before the core's.
# The caller's script runs around each step.
proc window_ring_follow { ring_root before after } {
  for { set step 0 } { $step < 4 } { incr step } {
    lassign [window_ring_spans $ring_root] ring_low ring_high core_low core_high
    puts [format "Window: ring registers %.3f to %.3f ns in shift, core %.3f to %.3f ns" \
      $ring_low $ring_high $core_low $core_high]
    if { $core_low - $ring_low < 0.15 || $core_high - $ring_high < 0.25 } {
      return $step
    }
    uplevel 1 $before
    window_ring_delay $ring_root window_ring_delay_$step
    uplevel 1 $after
  }
  return $step
}


# Trim the tree's outlying leaves on the sign-off parasitics
# The leaf trims before routing judged the tree on estimated wire, and on the
# extracted wire trial eco-2 read group 0 over 0.86 ns at the slow corner: a
# few fold RAM leaves 0.3 ns late and about a hundred registers 0.2 ns early
# around a body of 0.4 ns. Each leaf outside the body is moved one step at a
# time, a late leaf by taking out or shortening its nearest trim cell or else
# by a stronger leaf buffer, an early leaf by a drive-2 buffer or a drive-1
# delay gate ahead of it. A step stays only while group 0 stays within the
# limit or narrows. The body ends at the 98th percentile of the arrivals.
proc window_leaf_of { pin } {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  if { $driver eq "NULL" } {
    return ""
  }
  set leaf [$driver getInst]
  if { ![string match sg13g2_buf_* [[$leaf getMaster] getName]] } {
    return ""
  }
  return $leaf
}

proc window_trim_cell { leaf } {
  set net [[$leaf findITerm A] getNet]
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" || [llength [$net getITerms]] != 2 } {
    return ""
  }
  set cell [$driver getInst]
  if { [[$cell getMaster] getName] ni {sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd3_1} } {
    return ""
  }
  return $cell
}

proc window_trim { ring_root } {
  set pins [dict create]
  set leaves [dict create]
  set ring {}
  foreach pin [window_pins] {
    set leaf [window_leaf_of $pin]
    if { $leaf eq "" } {
      continue
    }
    dict set pins [get_full_name $pin] $pin
    if { [window_root [[$leaf findITerm A] getNet]] eq $ring_root } {
      lappend ring [get_full_name $pin]
    } else {
      dict lappend leaves [$leaf getName] [get_full_name $pin]
    }
  }
  set block [ord::get_db_block]
  set stronger [dict create sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8]
  set faster [dict create sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2]
  set kept 0
  set tried 0
  window_shift_mode
  for { set pass 0 } { $pass < 4 } { incr pass } {
    set arrivals [window_read {} [dict values $pins]]
    set sorted [lsort -real [dict values $arrivals]]
    set high [lindex $sorted [expr { int(0.98 * ([llength $sorted] - 1)) }]]
    set low [expr { $high - 0.45 }]
    puts [format "Window trim, pass %d: %d leaves and the ring, body %.3f to %.3f ns, group 0 %.3f ns" $pass \
      [dict size $leaves] $low $high [lindex [window_spread $arrivals] 0]]
    set pass_kept 0

    # The ring registers as one branch, at the ring clock mux's test input
    set values [lmap pin $ring { dict get $arrivals $pin }]
    if { [llength $values] && [tcl::mathfunc::min {*}$values] < $low - 0.03
         && [tcl::mathfunc::max {*}$values] < $high - 0.15 } {
      set name [window_ring_delay $ring_root window_ring_delay_${pass}]
      incr tried
      set undo [list window_ring_undo $ring_root $name]
      if { [window_keep arrivals [lmap pin $ring { dict get $pins $pin }] $undo "delay gate at the ring clock mux"] } {
        incr pass_kept
      }
    }

    dict for {name names} $leaves {
      set leaf [$block findInst $name]
      set values [lmap pin $names { dict get $arrivals $pin }]
      set first [tcl::mathfunc::min {*}$values]
      set last [tcl::mathfunc::max {*}$values]
      set leaf_pins [lmap pin $names { dict get $pins $pin }]
      if { $last > $high + 0.03 } {
        set cell [window_trim_cell $leaf]
        if { $cell ne "" && [dict exists $faster [[$cell getMaster] getName]] } {
          set old [[$cell getMaster] getName]
          replace_cell [get_cells [$cell getName]] [dict get $faster $old]
          set undo [list replace_cell [get_cells [$cell getName]] $old]
          set label "[$cell getName] $old to [dict get $faster $old] ahead of $name"
        } elseif { $cell ne "" } {
          set cell_name [$cell getName]
          remove_buffers [get_cells $cell_name]
          set undo [list insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $name/A] \
            -buffer_name window_restore]
          set label "$cell_name taken out ahead of $name"
        } elseif { [dict exists $stronger [[$leaf getMaster] getName]] } {
          set old [[$leaf getMaster] getName]
          replace_cell [get_cells $name] [dict get $stronger $old]
          set undo [list replace_cell [get_cells $name] $old]
          set label "$name $old to [dict get $stronger $old]"
        } else {
          continue
        }
      } elseif { $first < $low - 0.03 && $last < $high - 0.15 } {
        set master [expr { $low - $first > 0.25 && $last < $high - 0.3 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_2" }]
        lassign [$leaf getLocation] x y
        insert_buffer -buffer_cell $master -load_pins [get_pins $name/A] -buffer_name window_delay \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        set cell [[[$leaf findITerm A] getNet] getFirstOutput]
        set undo [list remove_buffers [get_cells [[$cell getInst] getName]]]
        set label "$master ahead of $name"
      } else {
        continue
      }
      incr tried
      if { [window_keep arrivals $leaf_pins $undo $label] } {
        incr pass_kept
      }
    }
    incr kept $pass_kept
    if { !$pass_kept } {
      break
    }
  }
  window_flow_mode
  puts "Window trim: $kept of $tried steps kept"
  return $kept
}

# Trim the window's two edges down to a goal
# After the body trim, the latest and earliest leaves are stepped one at a
# time, the latest first. A late leaf takes a faster or no trim cell, a
# stronger leaf buffer, or a stronger parent buffer when its slow input is
# the cause; an early leaf a weaker leaf buffer, a delay gate for its trim
# cell, or a drive-1 buffer ahead of it. A drive-1 buffer for a drive-2 trim
# cell ahead of a drive-4 leaf was no later (the parent sees less load). An
# early step is made only while the leaf's latest register stays 0.1 ns
# before group 0's latest. A step that widens the window is undone
# and not tried again.
proc window_edge_late { leaf } {
  set stronger [dict create sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8]
  set faster [dict create sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2]
  set moves {}
  set cell [window_trim_cell $leaf]
  if { $cell ne "" && [dict exists $faster [[$cell getMaster] getName]] } {
    set old [[$cell getMaster] getName]
    lappend moves [list [$cell getName] $old [dict get $faster $old] "trim cell ahead of [$leaf getName]"]
  }
  set old [[$leaf getMaster] getName]
  if { [dict exists $stronger $old] } {
    lappend moves [list [$leaf getName] $old [dict get $stronger $old] "leaf"]
  }
  set driver [[[$leaf findITerm A] getNet] getFirstOutput]
  if { $driver ne "NULL" } {
    set parent [$driver getInst]
    set old [[$parent getMaster] getName]
    if { [dict exists $stronger $old] } {
      lappend moves [list [$parent getName] $old [dict get $stronger $old] "parent of [$leaf getName]"]
    }
  }
  return $moves
}

proc window_edge_early { leaf } {
  set weaker [dict create sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_2]
  set moves {}
  set old [[$leaf getMaster] getName]
  if { [dict exists $weaker $old] } {
    lappend moves [list [$leaf getName] $old [dict get $weaker $old] "leaf"]
  }
  set net [[$leaf findITerm A] getNet]
  set driver [$net getFirstOutput]
  if { $driver ne "NULL" && [llength [$net getITerms]] == 2 } {
    set cell [$driver getInst]
    set old [[$cell getMaster] getName]
    if { $old in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4} } {
      lappend moves [list [$cell getName] $old sg13g2_dlygate4sd1_1 "trim cell ahead of [$leaf getName]"]
    }
  } else {
    lappend moves [list [$leaf getName] insert sg13g2_buf_1 "ahead of [$leaf getName]"]
  }
  return $moves
}

proc window_edges { goal } {
  set leaf_of [dict create]
  set members [dict create]
  foreach pin [window_pins] {
    set leaf [window_leaf_of $pin]
    if { $leaf ne "" } {
      dict set leaf_of [get_full_name $pin] [$leaf getName]
      dict lappend members [$leaf getName] $pin
    }
  }
  set block [ord::get_db_block]
  set failed {}
  set kept 0
  set tried 0
  window_shift_mode
  set arrivals [window_read {} [window_pins]]
  for { set step 0 } { $step < 120 } { incr step } {
    lassign [window_spread $arrivals] spread earliest latest
    if { $spread <= $goal } {
      break
    }
    set late [dict get $arrivals $latest]
    set move ""
    foreach side {late early} pin [list $latest $earliest] {
      if { ![dict exists $leaf_of $pin] } {
        continue
      }
      set name [dict get $leaf_of $pin]
      set leaf [$block findInst $name]
      if { $side eq "early" } {
        set last [tcl::mathfunc::max {*}[lmap p [dict get $members $name] {
          dict get $arrivals [get_full_name $p] }]]
        if { $last > $late - 0.1 } {
          continue
        }
      }
      foreach candidate [window_edge_$side $leaf] {
        if { [lsearch -exact $failed $candidate] < 0 } {
          set move [concat $candidate $name]
          break
        }
      }
      if { $move ne "" } {
        break
      }
    }
    if { $move eq "" } {
      break
    }
    lassign $move cell old new label name
    set pins [dict get $members $name]
    if { $old eq "insert" } {
      set leaf [$block findInst $name]
      lassign [$leaf getLocation] x y
      insert_buffer -buffer_cell $new -load_pins [get_pins $name/A] -buffer_name window_edge \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      set added [[[[$leaf findITerm A] getNet] getFirstOutput] getInst]
      set undo [list remove_buffers [get_cells [$added getName]]]
      set text "$new $label"
    } else {
      replace_cell [get_cells $cell] $new
      set undo [list replace_cell [get_cells $cell] $old]
      set text "$cell $old to $new, $label"
      # A parent moves every leaf below it
      if { [string match "parent of*" $label] } {
        set pins {}
        if { [dict exists $members $cell] } {
          lappend pins {*}[dict get $members $cell]
        }
        foreach iterm [[[[$block findInst $cell] findITerm X] getNet] getITerms] {
          set below [[$iterm getInst] getName]
          if { [dict exists $members $below] } {
            lappend pins {*}[dict get $members $below]
          }
        }
      }
    }
    incr tried
    if { [window_keep arrivals $pins $undo $text] } {
      incr kept
      puts [format "Window edge: %s kept, group 0 %.3f ns" $text [lindex [window_spread $arrivals] 0]]
    } else {
      lappend failed [lrange $move 0 3]
    }
  }
  window_flow_mode
  puts [format "Window edges: %d of %d steps kept, goal %.3f ns" $kept $tried $goal]
  return $kept
}
