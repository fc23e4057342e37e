# Clock balance after the tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc location_of { inst } {
  lassign [$inst getLocation] x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc distance { first second } {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  return [ord::dbu_to_microns [expr { abs($x1 - $x2) + abs($y1 - $y2) }]]
}

# Clock source of a net, through buffers, delay cells and clock gates
proc clock_root { net } {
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
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        set net [$iterm getNet]
        break
      }
    }
  }
}

# Mean late latency of a rising edge, at the slowest corner
proc mean_arrival { pins } {
  set sum 0.0
  foreach pin $pins {
    set sum [expr { $sum + [sta::pin_property $pin arrival_max_rise] }]
  }
  return [expr { $sum / [llength $pins] }]
}

# Add delay cells on a branch until it reaches the target
proc balance_branch { name net pins target } {
  set count 0
  while { $count < 20 } {
    set short [expr { $target - [mean_arrival $pins] }]
    if { $short < 0.1 } {
      break
    }
    set cell [expr { $short > 0.9 ? "sg13g2_dlygate4sd3_1" : $short > 0.45 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_8" }]
    insert_buffer -buffer_cell $cell -net [$net getName] -buffer_name ${name}_balance_$count \
      -location [location_of [[$net getFirstOutput] getInst]]
    incr count
    estimate_parasitics -placement
  }
  puts [format "Balance %s: %d delay cells, mean latency %.3f ns, target %.3f ns" $name $count \
    [mean_arrival $pins] $target]
}

# Registers of the top, by clock root
set ring_root u_test_clocks.u_ring_mux.u_cell
set core_root u_test_clocks.u_core_mux.u_cell
proc top_registers {} {
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { ![$master isSequential] || ![string match *sdfrbpq* [$master getName]] } {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if { $net ne "NULL" } {
      lappend registers $inst
    }
  }
  return $registers
}

# Core clock mux at the trunk's split
# The tree builder leaves the mux where placement put it, up to 700 um off
# the trunk, so the sample clock doubled back through it. It goes to the
# centre channel's mid-height between the partitions' clock pins, where the
# partition trunk splits, and so the two sides share the trunk up to there.
set pin_x {}
set pin_y {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $::env(PARTITION_MASTER) } {
    lassign [[$inst findITerm clk] getAvgXY] found x y
    lappend pin_x $x
    lappend pin_y $y
  }
}
set split_x [expr { ([tcl::mathfunc::min {*}$pin_x] + [tcl::mathfunc::max {*}$pin_x]) / 2 }]
set split_y [expr { ([tcl::mathfunc::min {*}$pin_y] + [tcl::mathfunc::max {*}$pin_y]) / 2 }]
[$block findInst $core_root] setLocation $split_x $split_y
set_placement_padding -global -left 0 -right 0
detailed_placement
puts [format "Core clock mux at (%.1f, %.1f)" [ord::dbu_to_microns $split_x] [ord::dbu_to_microns $split_y]]

# Remove the tree builder's balance chains
# The tree builder lines every register up with the partitions' registers by
# chains of drive-16 buffers, 1.1 ns ahead of the partition pins and 0.8 ns
# ahead of the ungated register tree at the slow corner, with a register tree
# that crosses the whole die. Without them the partitions' registers sit at
# the top registers' target, and the leaf trim below evens out the rest. A
# chain buffer is one whose input and output nets each have a single load
# within 60 um.
proc net_span { net } {
  set box [$net getTermBBox]
  return [ord::dbu_to_microns [expr { [$box dx] + [$box dy] }]]
}
proc single_short { net } {
  return [expr { $net ne "NULL" && [llength [$net getITerms]] == 2 && [net_span $net] < 60 }]
}
set chain {}
foreach inst [$block getInsts] {
  if { ![string match sg13g2_buf_* [[$inst getMaster] getName]] } {
    continue
  }
  set output [[$inst findITerm X] getNet]
  if { $output eq "NULL" || [$output getSigType] ne "CLOCK" } {
    continue
  }
  if { [single_short [[$inst findITerm A] getNet]] && [single_short $output] } {
    lappend chain [$inst getName]
  }
}
puts "Clock balance chains: [llength $chain] buffers removed"
if { [llength $chain] } {
  remove_buffers {*}$chain
}
estimate_parasitics -placement

# Feed each side of a partition from its own side
# The tree builder draws nets straight across the partitions, which the
# router must go round. Two branch nets from the channel under partition 2
# fed fold RAM 1's leaves above it over 3,000 um of routed wire for 1,430 um
# of estimate, and those leaves came 0.35 ns late on sign-off parasitics
# (run rel7). A branch buffer whose net from its driver must cross a
# partition moves to the nearest branch net of the same tree on its own
# side whose arrival is within 0.2 ns of its old driver's; the split below
# keeps the fanout limit.
set ::partition_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $::env(PARTITION_MASTER) } {
    set box [$inst getBBox]
    lappend ::partition_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc segment_crosses { x1 y1 x2 y2 } {
  foreach box $::partition_boxes {
    lassign $box left bottom right top
    if { $y1 == $y2 && $y1 > $bottom && $y1 < $top && min($x1, $x2) < $right && max($x1, $x2) > $left } {
      return 1
    }
    if { $x1 == $x2 && $x1 > $left && $x1 < $right && min($y1, $y2) < $top && max($y1, $y2) > $bottom } {
      return 1
    }
  }
  return 0
}
# Both L-shaped routes between two points cross a partition
proc route_crosses { first second } {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  set across [expr { [segment_crosses $x1 $y1 $x2 $y1] || [segment_crosses $x2 $y1 $x2 $y2] }]
  set up [expr { [segment_crosses $x1 $y1 $x1 $y2] || [segment_crosses $x1 $y2 $x2 $y2] }]
  return [expr { $across && $up }]
}
# Driver of a net that reaches the root through buffers alone
proc buffer_source { net } {
  while { 1 } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    if { ![string match sg13g2_buf_* [[$inst getMaster] getName]] } {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
}
# Branch nets of the core tree: buffer driven, buffer loads only
proc core_branch_nets { core_root } {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match sg13g2_buf_* [[$inst getMaster] getName]] } {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if { $net eq "NULL" || [$net getSigType] ne "CLOCK" || [buffer_source $net] ne $core_root } {
      continue
    }
    # Dummy loads drive nothing and do not count
    set loads {}
    set branch 1
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set load [$iterm getInst]
      set driven 0
      foreach output [$load getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          set driven 1
        }
      }
      if { !$driven } {
        continue
      }
      if { ![string match sg13g2_buf_* [[$load getMaster] getName]] } {
        set branch 0
      }
      lappend loads $load
    }
    if { $branch && [llength $loads] } {
      lappend nets [list $inst $loads]
    }
  }
  return $nets
}
set_propagated_clock [all_clocks]
set moved 0
set branches [core_branch_nets $core_root]
set output_arrival [dict create]
foreach item $branches {
  set driver [lindex $item 0]
  dict set output_arrival [$driver getName] [sta::pin_property [get_pins [$driver getName]/X] arrival_max_rise]
}
foreach item $branches {
  lassign $item driver loads
  set old [dict get $output_arrival [$driver getName]]
  foreach load $loads {
    if { ![route_crosses $driver $load] } {
      continue
    }
    set input [sta::pin_property [get_pins [$load getName]/A] arrival_max_rise]
    set best ""
    set best_distance [distance $driver $load]
    foreach other $branches {
      set candidate [lindex $other 0]
      set arrival [dict get $output_arrival [$candidate getName]]
      if { $candidate eq $driver || abs($arrival - $old) > 0.2 || $arrival >= $input
           || [route_crosses $candidate $load] || [distance $candidate $load] >= $best_distance } {
        continue
      }
      set best $candidate
      set best_distance [distance $candidate $load]
    }
    if { $best eq "" } {
      puts "Clock branch [$load getName] crosses a partition from [$driver getName], no branch on its side"
      continue
    }
    set iterm [$load findITerm A]
    $iterm disconnect
    $iterm connect [[$best findITerm X] getNet]
    puts [format "Clock branch %s from %s to %s, %.0f um from its new driver" [$load getName] \
      [$driver getName] [$best getName] $best_distance]
    incr moved
  }
}
puts "Clock branches across a partition: $moved moved"
estimate_parasitics -placement

# Split clock nets over the fanout limit
# With drive-16 buffers the tree builder drove 16 branch buffers from the root
# of the solver's gated tree (trial cts-2), over the kit's fanout limit of 8.
# The loads of such a net are split by position into groups of at most 8, each
# behind a buffer of the driver's own size at the group's centre.
set split 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![string match sg13g2_buf_* $master] } {
    continue
  }
  set net [[$inst findITerm X] getNet]
  if { $net eq "NULL" || [$net getSigType] ne "CLOCK" } {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  if { [llength $loads] <= 8 } {
    continue
  }
  set groups [expr { ([llength $loads] + 7) / 8 }]
  set size [expr { ([llength $loads] + $groups - 1) / $groups }]
  set loads [lsort -integer -index 0 $loads]
  for { set start 0 } { $start < [llength $loads] } { incr start $size } {
    set group [lrange $loads $start [expr { $start + $size - 1 }]]
    set x [expr { [tcl::mathop::+ {*}[lmap load $group { lindex $load 0 }]] / [llength $group] }]
    set y [expr { [tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / [llength $group] }]
    insert_buffer -buffer_cell $master -buffer_name clock_split \
      -load_pins [lmap load $group { get_pins "[[lindex $load 2] getName]/[lindex $load 3]" }] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  incr split
}
puts "Clock nets over the fanout limit: $split split"
estimate_parasitics -placement

# Match the partitions' clock pins
# Without the chains the pins nearest the split arrive first, up to 0.27 ns
# before the farthest at the slow corner. A drive-4 buffer at each pin more
# than 0.1 ns early adds about 0.2 ns.
proc partition_pin_arrivals {} {
  set arrivals [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $::env(PARTITION_MASTER) } {
      dict set arrivals [$inst getName] [sta::pin_property [get_pins [$inst getName]/clk] arrival_max_rise]
    }
  }
  return $arrivals
}
set_propagated_clock [all_clocks]
set arrivals [partition_pin_arrivals]
set last [tcl::mathfunc::max {*}[dict values $arrivals]]
dict for {name arrival} $arrivals {
  if { $arrival < $last - 0.1 } {
    lassign [[[$block findInst $name] findITerm clk] getAvgXY] found x y
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $name/clk] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name ${name}_clock_match
  }
}
estimate_parasitics -placement
puts [format "Partition clock pins: %s ns before the match, %s ns after" \
  [join [lmap value [dict values $arrivals] { format %.3f $value }]] \
  [join [lmap value [dict values [partition_pin_arrivals]] { format %.3f $value }]]]

# Size the pin buffers
# A partition's clock pin loads its buffer heavily, so the buffer's size moves
# the pin by up to 0.4 ns. In run rel8's tree a drive-4 match buffer left
# partition 3's pin 0.13 ns after the others on estimates (0.147 ns on
# sign-off parasitics in rel7), where a drive-8 buffer brings the four pins
# within 0.03 ns. The buffer that drives each pin alone takes in turn the
# size that leaves the pins closest, and the latest pin breaks a tie.
proc pin_spread {} {
  set values [dict values [partition_pin_arrivals]]
  return [list [expr { [tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values] }] \
    [tcl::mathfunc::max {*}$values]]
}
proc better { first second } {
  lassign $first spread latest
  lassign $second old_spread old_latest
  return [expr { $spread < $old_spread - 0.002 || (abs($spread - $old_spread) <= 0.002 && $latest < $old_latest - 0.002) }]
}
set pin_buffers {}
foreach name [dict keys $arrivals] {
  set net [[[$block findInst $name] findITerm clk] getNet]
  set driver [[$net getFirstOutput] getInst]
  if { [string match sg13g2_buf_* [[$driver getMaster] getName]] && [llength [$net getITerms]] == 2 } {
    lappend pin_buffers $driver
  }
}
for {set round 0} {$round < 2} {incr round} {
  foreach inst $pin_buffers {
    set best [[$inst getMaster] getName]
    set best_spread [pin_spread]
    foreach master {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
      if { $master eq $best } {
        continue
      }
      replace_cell [get_cells [$inst getName]] $master
      estimate_parasitics -placement
      set spread [pin_spread]
      if { [better $spread $best_spread] } {
        set best $master
        set best_spread $spread
      }
    }
    if { [[$inst getMaster] getName] ne $best } {
      replace_cell [get_cells [$inst getName]] $best
      estimate_parasitics -placement
    }
  }
}
puts [format "Partition clock pins: %s ns after sizing %d pin buffers (%s)" \
  [join [lmap value [dict values [partition_pin_arrivals]] { format %.3f $value }]] [llength $pin_buffers] \
  [join [lmap inst $pin_buffers { [$inst getMaster] getName }]]]

# Give far clock sinks a buffer of their own
# The tree builder hangs a few registers on upper branch nets, up to 1.3 mm from
# the branch buffer, and their clock slew broke the 150 ps typical-corner limit
# (fold RAM read data registers, signoff-top-5). A buffer beside each such
# register takes its end of the wire.
set far_limit 150.0
set count 0
foreach inst [top_registers] {
  set iterm [$inst findITerm CLK]
  set driver [[$iterm getNet] getFirstOutput]
  if { $driver eq "NULL" } {
    continue
  }
  set driver [$driver getInst]
  if { ![string match sg13g2_buf_* [[$driver getMaster] getName]] || [distance $inst $driver] < $far_limit } {
    continue
  }
  insert_buffer -buffer_cell $::env(CTS_FAR_BUFFER) -load_pins [get_pins [$inst getName]/CLK] \
    -location [location_of $inst] \
    -buffer_name far_clock_$count
  incr count
}
puts "Clock sinks over $far_limit um from their branch buffer: $count"

# A leaf of its own for registers on a branch buffer
# The tree builder hangs single registers on upper branch buffers, up to
# 0.5 ns before the leaves below the same buffer, where no leaf trim can
# reach them. A drive-2 buffer beside them takes them.
set count 0
foreach inst [$block getInsts] {
  if { ![string match sg13g2_buf_* [[$inst getMaster] getName]] } {
    continue
  }
  set net [[$inst findITerm X] getNet]
  if { $net eq "NULL" || [$net getSigType] ne "CLOCK" } {
    continue
  }
  set registers {}
  set branches 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set load [$iterm getInst]
    if { [string match *sdfrbpq* [[$load getMaster] getName]] } {
      lappend registers $load
    } else {
      foreach output [$load getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1 } {
          incr branches
        }
      }
    }
  }
  if { ![llength $registers] || !$branches } {
    continue
  }
  set x 0
  set y 0
  foreach register $registers {
    lassign [$register getLocation] register_x register_y
    incr x $register_x
    incr y $register_y
  }
  set x [ord::dbu_to_microns [expr { $x / [llength $registers] }]]
  set y [ord::dbu_to_microns [expr { $y / [llength $registers] }]]
  insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [lmap register $registers { get_pins [$register getName]/CLK }] \
    -location [list $x $y] -buffer_name branch_leaf_$count
  incr count
}
puts "Registers on branch buffers: $count leaves added"

# Drive long macro clock wires
# Each RAM's clock gate stands with its register tree, and the coefficient RAM's
# wire from there broke the macro's 0.6 ns slew limit (top-route-6).
foreach inst [$block getInsts] {
  if { ![string match RM_IHPSG13_* [[$inst getMaster] getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { ![$iterm isClocked] || [$iterm getNet] eq "NULL" } {
      continue
    }
    set driver [[[$iterm getNet] getFirstOutput] getInst]
    lassign [$iterm getAvgXY] found pin_x pin_y
    lassign [$driver getLocation] x y
    set reach [ord::dbu_to_microns [expr { abs($pin_x - $x) + abs($pin_y - $y) }]]
    if { [string match sg13g2_tie* [[$driver getMaster] getName]] || $reach < 100 } {
      continue
    }
    insert_buffer -buffer_cell $::env(CTS_FAR_BUFFER) -net [[$iterm getNet] getName] \
      -location [location_of $driver] -buffer_name [$inst getName]_clock_driver
    puts [format "Clock driver for %s beside %s, %.0f um from the pin" [$inst getName] \
      [$driver getName] $reach]
  }
}

# Functional mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Sample clock leaves, by the buffer that drives them
proc core_leaves { core_root } {
  set leaves [dict create]
  foreach inst [top_registers] {
    set net [[$inst findITerm CLK] getNet]
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || [clock_root $net] ne $core_root } {
      continue
    }
    set driver [$driver getInst]
    if { [string match sg13g2_buf_* [[$driver getMaster] getName]] } {
      dict lappend leaves [$driver getName] [get_pins [$inst getName]/CLK]
    }
  }
  return $leaves
}

proc leaf_window { leaves } {
  set earliest 1e9
  set latest -1e9
  dict for {leaf pins} $leaves {
    foreach pin $pins {
      set arrival [sta::pin_property $pin arrival_max_rise]
      set earliest [expr { min($earliest, $arrival) }]
      set latest [expr { max($latest, $arrival) }]
    }
  }
  return [list $earliest $latest]
}

# Raise the early leaves
# Group 0 shifts on the sample clock's tree, whose ungated registers arrive
# up to 0.8 ns before the gated trees at the slow corner. First the latest
# leaves are upsized once. Then one small delay cell a pass goes ahead of each
# early leaf buffer until its registers are within the target of the latest.
# Each cell's delay is taken as the median of what it added in the pass
# before, and a cell that takes its leaf past the latest is made smaller or
# taken out again.
set skew_target $::env(CTS_SKEW_TARGET)
set delays [dict create sg13g2_dlygate4sd1_1 0.3 sg13g2_buf_2 0.1]
lassign [leaf_window [core_leaves $core_root]] earliest latest
puts [format "Sample clock leaves: arrivals %.3f to %.3f ns before the trim" $earliest $latest]
set stronger [dict create sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8]
set resized 0
dict for {leaf pins} [core_leaves $core_root] {
  set master [[[$block findInst $leaf] getMaster] getName]
  set last [tcl::mathfunc::max {*}[lmap pin $pins { sta::pin_property $pin arrival_max_rise }]]
  if { $last > $latest - 0.15 && [dict exists $stronger $master] } {
    replace_cell [get_cells $leaf] [dict get $stronger $master]
    incr resized
  }
}
estimate_parasitics -placement
lassign [leaf_window [core_leaves $core_root]] earliest latest
set floor [expr { $latest - $skew_target }]
puts [format "Sample clock leaves: %d late leaves upsized, arrivals %.3f to %.3f ns" $resized $earliest $latest]

# A leaf buffer that also drives a branch of the tree is left alone, because
# a delay ahead of it moves the whole branch below it. Dummy loads and the
# buffers of far sinks do not count as branches.
proc drives_registers_only { net } {
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isSequential] } {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
        foreach load [[$output getNet] getITerms] {
          if { [$load isInputSignal] && ![[[$load getInst] getMaster] isSequential] } {
            return 0
          }
        }
      }
    }
  }
  return 1
}
proc only_registers { leaf } {
  return [drives_registers_only [[[[ord::get_db_block] findInst $leaf] findITerm X] getNet]]
}

proc leaf_arrivals { pins } {
  return [lmap pin $pins { sta::pin_property $pin arrival_max_rise }]
}
set cells 0
for {set pass 0} {$pass < 8} {incr pass} {
  set inserted {}
  dict for {leaf pins} [core_leaves $core_root] {
    if { ![only_registers $leaf] } {
      continue
    }
    set arrivals [leaf_arrivals $pins]
    set first [tcl::mathfunc::min {*}$arrivals]
    set short [expr { min($floor - $first, $latest - 0.05 - [tcl::mathfunc::max {*}$arrivals]) }]
    foreach {cell delay} $delays {
      if { $delay <= $short } {
        set name skew_delay_$cells
        insert_buffer -buffer_cell $cell -load_pins [get_pins $leaf/A] \
          -location [location_of [$block findInst $leaf]] -buffer_name $name
        lappend inserted [list [[[[$block findInst $leaf] findITerm A] getNet] getFirstOutput] $cell $first $pins]
        incr cells
        break
      }
    }
  }
  if { ![llength $inserted] } {
    break
  }
  estimate_parasitics -placement

  # Measure each new cell, and undo the ones that overshoot
  set added [dict create]
  set undone 0
  foreach item $inserted {
    lassign $item driver cell first pins
    set arrivals [leaf_arrivals $pins]
    dict lappend added $cell [expr { [tcl::mathfunc::min {*}$arrivals] - $first }]
    if { [tcl::mathfunc::max {*}$arrivals] > $latest + 0.02 } {
      set inst [$driver getInst]
      if { $cell eq "sg13g2_buf_2" } {
        remove_buffers [$inst getName]
      } else {
        replace_cell [get_cells [$inst getName]] sg13g2_buf_2
      }
      incr undone
    }
  }
  dict for {cell values} $added {
    dict set delays $cell [lindex [lsort -real $values] [expr { [llength $values] / 2 }]]
  }
  if { $undone } {
    estimate_parasitics -placement
  }
  lassign [leaf_window [core_leaves $core_root]] now_earliest now_latest
  puts [format "Sample clock trim, pass %d: %d cells, %d undone, arrivals %.3f to %.3f ns, delays %s" $pass \
    [llength $inserted] $undone $now_earliest $now_latest [dict map {cell delay} $delays { format %.3f $delay }]]
}
lassign [leaf_window [core_leaves $core_root]] earliest latest
puts [format "Sample clock leaves: arrivals %.3f to %.3f ns, skew %.3f ns" $earliest $latest \
  [expr { $latest - $earliest }]]
if { $latest - $earliest > $::env(CTS_WINDOW_LIMIT) } {
  error [format "Sample clock leaves spread %.3f ns at the slow corner, over group 0's window of %.2f ns" \
    [expr { $latest - $earliest }] $::env(CTS_WINDOW_LIMIT)]
}

# Rising-edge register clock pins of the ring and core trees
set sinks [dict create $ring_root {} $core_root {}]
foreach inst [top_registers] {
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if { [dict exists $sinks $root] } {
    dict lappend sinks $root [get_pins [$inst getName]/CLK]
  }
}
set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [string match u_chan* [$inst getName]] } {
    lappend partitions $inst
  }
}

# Partition insertion delay of the test clock, from its slow timing view
set view [lsearch -inline -glob $::env(ADDITIONAL_SLOW_LIBS) *$::env(PARTITION_MASTER)_slow.lib]
set handle [open $view]
set text [read $handle]
close $handle
set start [string first {pin("test_clk")} $text]
if { $start < 0 || ![regexp -start $start \
  {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> insertion] } {
  error "No test_clk insertion delay in $view"
}
puts "Partition test clock insertion: $insertion ns ($view)"

# Capture mode: every branch on tck
# In capture every group runs on tck. The ring flops then share group 0's tree
# head with the core flops, and each partition takes its clock from its group's
# mux instead of the balanced sample clock tree. Both branches are far
# shallower than the core tree, so delay cells at the head of each branch bring
# it up to the core tree's mean.
create_clock -name tck -period 10.0 [get_ports tck]
set_case_analysis 1 [get_ports test_mode]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set core_capture [mean_arrival [dict get $sinks $core_root]]
balance_branch ring [[[$block findInst $ring_root] findITerm X] getNet] \
  [dict get $sinks $ring_root] $core_capture

# Partition test clocks
# A strong buffer beside the group mux drives the wire to the partition, so the
# latency is measured as routed. When the last delay cell drove that wire, its
# 3 ns slew counted as latency, and the partition sat 1 ns early once the wire
# was driven (-0.389 ns hold into the stream registers, signoff-top-5).
foreach inst $partitions {
  set name [$inst getName]
  set net [[$inst findITerm test_clk] getNet]
  set mux [[$net getFirstOutput] getInst]
  insert_buffer -buffer_cell sg13g2_buf_16 -net [$net getName] \
    -location [location_of $mux] -buffer_name ${name}_test_clk_driver
  set driver [[[$inst findITerm test_clk] getNet] getFirstOutput]
  estimate_parasitics -placement
  balance_branch $name [[[$driver getInst] findITerm A] getNet] [get_pins $name/test_clk] \
    [expr { $core_capture - $insertion }]
}

# Leave the clocks and test controls as the flow had them, or the
# constraints read next lose their clock groups
unset_case_analysis [get_ports {test_mode scan_en}]
delete_clock [get_clocks tck]
