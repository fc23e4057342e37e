# Sample clock leaves at global routing

# The leaf trims of the tree step were set from placement estimates, which
# take every tree wire as straight. At global routing some tree wires run
# round a partition (3.9 mm for a 0.9 mm span to the ADC lane registers), so
# leaves that the estimate read early came out up to 1 ns late after routing
# (signoff-top-8, rel1-signoff-top). Here each leaf is measured again on the
# global routes, and its trim cells are resized one step at a time: late
# leaves take faster cells or lose their last buffer, early leaves take
# slower cells or one more delay cell, until every leaf's registers lie in a
# window of 0.4 ns around the latest leaf that cannot be made earlier. Every
# step is also held to group 0's shift window, which shares the leaves.
source [file join [file dirname [info script]] eco_window.tcl]

set block [ord::get_db_block]
set core_root u_test_clocks.u_core_mux.u_cell
set trim_window 0.4
set trim_slower [dict create sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd3_1]
set trim_faster [dict create sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2]

# Clock source of a net, through buffers, delay cells and clock gates
proc trim_root { net } {
  while { 1 } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match *lgcp* $master] } {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    if { ![regexp {^sg13g2_(buf|inv|dlygate)} $master] } {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Register clock pins of the sample clock tree, by leaf buffer
proc trim_leaves { core_root } {
  set leaves [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { ![$master isSequential] || ![string match *sdfrbpq* [$master getName]] } {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if { $net eq "NULL" } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    if { [trim_root $net] eq $core_root } {
      dict lappend leaves [[$driver getInst] getName] [get_pins [$inst getName]/CLK]
    }
  }
  return $leaves
}

# Trim cells ahead of a leaf buffer, nearest first
# A buffer or delay cell whose output drives only the next cell toward the
# leaf serves that leaf alone. Only the masters the trim knows are counted,
# so a leaf fed straight from a branch net has none.
proc trim_cells { leaf masters } {
  set cells {}
  set inst [[ord::get_db_block] findInst $leaf]
  while { 1 } {
    set net [[$inst findITerm A] getNet]
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || [llength [$net getITerms]] != 2 } {
      break
    }
    set inst [$driver getInst]
    if { ![dict exists $masters [[$inst getMaster] getName]] } {
      break
    }
    lappend cells $inst
  }
  return $cells
}

proc trim_arrivals { pins } {
  return [lmap pin $pins { sta::pin_property $pin arrival_max_rise }]
}

# A delay cell ahead of a leaf buffer, beside it
# The resizer's commands stop with EST-0104 once global routing parasitics
# are in, so the trims are edited in the database while the global router
# follows the changes.
proc trim_insert { leaf master name } {
  set block [ord::get_db_block]
  set inst [$block findInst $leaf]
  set pin [$inst findITerm A]
  set input [$pin getNet]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  $pin disconnect
  $pin connect $net
  [$cell findITerm A] connect $input
  [$cell findITerm X] connect $net
  lassign [$inst getLocation] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
}

# Take a trim buffer out: its loads join its input net
proc trim_remove { name } {
  set inst [[ord::get_db_block] findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if { [$iterm getInst] ne $inst } {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

proc trim_resize { name master } {
  [[ord::get_db_block] findInst $name] swapMaster [[ord::get_db] findMaster $master]
}

# Route the changed nets, as the flow's own repair does
proc trim_reroute { } {
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

# Group 0's window before the trim
estimate_parasitics -global_routing
set window_start [window_report "before the leaf trim" [window_measure]]

# Functional mode: the sample clock on every top register
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_propagated_clock [all_clocks]

# Added delay of each step at the slow corner, as the tree step measured them
set trim_delay [dict create sg13g2_buf_2 0.1 sg13g2_dlygate4sd1_1 0.21 sg13g2_dlygate4sd3_1 0.8]

# The window, fixed from the first measurement
# It ends at the 98th percentile of the registers, or later where a leaf stays
# late with every trim cell taken out.
set leaves [trim_leaves $core_root]
set all {}
set floor_latest 0.0
dict for {leaf pins} $leaves {
  set arrivals [trim_arrivals $pins]
  lappend all {*}$arrivals
  set removable 0.0
  foreach cell [trim_cells $leaf $trim_delay] {
    set removable [expr { $removable + [dict get $trim_delay [[$cell getMaster] getName]] }]
  }
  set floor_latest [expr { max($floor_latest, [tcl::mathfunc::max {*}$arrivals] - $removable) }]
}
set all [lsort -real $all]
set high [expr { max($floor_latest, [lindex $all [expr { int(0.98 * ([llength $all] - 1)) }]]) }]
set low [expr { $high - $trim_window }]
puts [format "Clock trim: arrivals %.3f to %.3f ns, window %.3f to %.3f ns" \
  [lindex $all 0] [lindex $all end] $low $high]

set inserted 0
for { set pass 0 } { $pass < 5 } { incr pass } {
  # Decide every leaf's step on this pass's arrivals, then make the steps:
  # the largest step that does not pass the far end of the window
  set steps {}
  dict for {leaf pins} [trim_leaves $core_root] {
    set arrivals [trim_arrivals $pins]
    set first [tcl::mathfunc::min {*}$arrivals]
    set last [tcl::mathfunc::max {*}$arrivals]
    set cells [trim_cells $leaf $trim_delay]
    set best {}
    set best_delta 0.0
    if { $last > $high + 0.03 } {
      # Late leaf: a trim cell one step faster, or a last buffer out
      set limit [expr { min($last - $high + 0.05, $first - $low) }]
      foreach cell $cells {
        set master [[$cell getMaster] getName]
        if { [dict exists $trim_faster $master] } {
          set delta [expr { [dict get $trim_delay $master] - [dict get $trim_delay [dict get $trim_faster $master]] }]
          set step [list resize [$cell getName] [dict get $trim_faster $master]]
        } else {
          set delta [dict get $trim_delay $master]
          set step [list remove [$cell getName] $master]
        }
        if { $delta <= $limit && $delta > $best_delta } {
          set best $step
          set best_delta $delta
        }
      }
    } elseif { $first < $low - 0.03 } {
      # Early leaf: a trim cell one step slower, or one more delay cell
      set limit [expr { min($low - $first + 0.05, $high - $last) }]
      foreach cell $cells {
        set master [[$cell getMaster] getName]
        if { [dict exists $trim_slower $master] } {
          set delta [expr { [dict get $trim_delay [dict get $trim_slower $master]] - [dict get $trim_delay $master] }]
          if { $delta <= $limit && $delta > $best_delta } {
            set best [list resize [$cell getName] [dict get $trim_slower $master]]
            set best_delta $delta
          }
        }
      }
      dict for {master delta} $trim_delay {
        if { $delta <= $limit && $delta > $best_delta } {
          set best [list insert $leaf $master]
          set best_delta $delta
        }
      }
    }
    if { [llength $best] } {
      lappend steps [list $leaf $pins $best]
    }
  }
  if { ![llength $steps] } {
    break
  }

  # Make the steps in shift mode, each kept only while group 0 stays inside
  # its window
  global_route -start_incremental
  window_shift_mode
  set window [window_read {} [window_pins]]
  set kept 0
  foreach step $steps {
    lassign $step leaf pins change
    lassign $change kind name master
    switch $kind {
      resize {
        set old [[[[ord::get_db_block] findInst $name] getMaster] getName]
        trim_resize $name $master
        set undo [list trim_resize $name $old]
      }
      remove {
        trim_remove $name
        set undo [list trim_insert $leaf $master $name]
      }
      insert {
        set name skew_delay_route_$inserted
        trim_insert $leaf $master $name
        incr inserted
        set undo [list trim_remove $name]
      }
    }
    incr kept [window_keep window $pins $undo "$kind $name at $leaf"]
  }
  window_flow_mode
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
  global_connect
  trim_reroute
  set all {}
  dict for {leaf pins} [trim_leaves $core_root] {
    lappend all {*}[trim_arrivals $pins]
  }
  set all [lsort -real $all]
  puts [format "Clock trim pass %d: %d of %d leaf steps kept, arrivals %.3f to %.3f ns" $pass $kept \
    [llength $steps] [lindex $all 0] [lindex $all end]]
  if { !$kept } {
    break
  }
}
set all {}
dict for {leaf pins} [trim_leaves $core_root] {
  lappend all {*}[trim_arrivals $pins]
}
set all [lsort -real $all]
puts [format "Clock trim: arrivals %.3f to %.3f ns, %d delay cells added" [lindex $all 0] [lindex $all end] $inserted]
unset_case_analysis [get_ports {test_mode scan_en}]

# Bring the ring registers back to the core tree in shift
# The trim above moves the core tree's early leaves later on the global
# routes, while the ring registers keep the head delay that the tree step
# gave them: trial eco-1 read a ring register 0.37 ns before the core's
# earliest at the slow corner in shift, and group 0 at 0.823 ns.
set ring_steps [window_ring_follow u_test_clocks.u_ring_mux.u_cell \
  { global_route -start_incremental } { global_connect; trim_reroute }]
puts "Ring registers in shift: $ring_steps delay gates at the ring clock mux's test input"
window_check "the leaf trim at global routing" $window_start
