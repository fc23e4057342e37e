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
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins [$inst getName]/CLK] \
    -location [location_of $inst] \
    -buffer_name far_clock_$count
  incr count
}
puts "Clock sinks over $far_limit um from their branch buffer: $count"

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
    insert_buffer -buffer_cell sg13g2_buf_8 -net [[$iterm getNet] getName] \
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
# Group 0 shifts on the sample clock's tree, and the stock tree left its gated
# solver branch 0.4 ns early and the far fold RAM leaves 0.5 ns late, 1.014 ns
# of skew at the slow corner against 0.6 ns (signoff-top-3). One delay cell a
# pass goes ahead of each early leaf buffer until its registers are within the
# target of the latest, with margin left for routing. Each cell's delay is
# taken as the median of what it added in the pass before.
set skew_target 0.4
set delays [dict create sg13g2_dlygate4sd3_1 0.8 sg13g2_dlygate4sd1_1 0.35 sg13g2_buf_8 0.12]
lassign [leaf_window [core_leaves $core_root]] earliest latest
set floor [expr { $latest - $skew_target }]
puts [format "Sample clock leaves: arrivals %.3f to %.3f ns before the trim" $earliest $latest]
set cells 0
for {set pass 0} {$pass < 6} {incr pass} {
  set inserted {}
  dict for {leaf pins} [core_leaves $core_root] {
    set arrivals [lmap pin $pins { sta::pin_property $pin arrival_max_rise }]
    set first [tcl::mathfunc::min {*}$arrivals]
    set short [expr { min($floor - $first, $latest - 0.05 - [tcl::mathfunc::max {*}$arrivals]) }]
    foreach {cell delay} $delays {
      if { $delay <= $short } {
        insert_buffer -buffer_cell $cell -load_pins [get_pins $leaf/A] \
          -location [location_of [$block findInst $leaf]] -buffer_name skew_delay_$cells
        lappend inserted [list $cell $first $pins]
        incr cells
        break
      }
    }
  }
  if { ![llength $inserted] } {
    break
  }
  estimate_parasitics -placement
  set added [dict create]
  foreach item $inserted {
    lassign $item cell first pins
    set arrivals [lmap pin $pins { sta::pin_property $pin arrival_max_rise }]
    dict lappend added $cell [expr { [tcl::mathfunc::min {*}$arrivals] - $first }]
  }
  dict for {cell values} $added {
    dict set delays $cell [lindex [lsort -real $values] [expr { [llength $values] / 2 }]]
  }
  lassign [leaf_window [core_leaves $core_root]] earliest now_latest
  puts [format "Sample clock trim, pass %d: %d cells, arrivals %.3f to %.3f ns, delays %s" $pass \
    [llength $inserted] $earliest $now_latest [dict map {cell delay} $delays { format %.3f $delay }]]
}
lassign [leaf_window [core_leaves $core_root]] earliest latest
puts [format "Sample clock leaves: arrivals %.3f to %.3f ns, skew %.3f ns" $earliest $latest \
  [expr { $latest - $earliest }]]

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
