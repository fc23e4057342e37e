# Test clock balance

# In capture every group runs on tck. The ring flops then share group 0's
# tree head with the core flops, and each partition takes its clock from its
# group's mux instead of the balanced sample clock tree. Both branches are far
# shallower than the core tree, so paths between them and the core would miss
# hold by 2.5 ns at the slow corner, and capture would not be one common
# pulse. Delay cells at the head of each branch bring it up to the core tree.
set block [ord::get_db_block]

proc clock_root { net } {
  while { 1 } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    if { ![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]] } {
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
    if { $short < 0.25 } {
      break
    }
    set cell [expr { $short > 0.9 ? "sg13g2_dlygate4sd3_1" : "sg13g2_dlygate4sd1_1" }]
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    insert_buffer -buffer_cell $cell -net [$net getName] -buffer_name ${name}_balance_$count \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    incr count
    estimate_parasitics -placement
  }
  puts [format "Balance %s: %d delay cells, mean latency %.3f ns, target %.3f ns" $name $count \
    [mean_arrival $pins] $target]
}

# Rising-edge register clock pins of the ring and core trees
set ring_root u_test_clocks.u_ring_mux.u_cell
set core_root u_test_clocks.u_core_mux.u_cell
set sinks [dict create $ring_root {} $core_root {}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isSequential] || ![string match *sdfrbpq* [$master getName]] } {
    continue
  }
  set iterm [$inst findITerm CLK]
  if { [$iterm getNet] ne "NULL" } {
    set root [clock_root [$iterm getNet]]
    if { [dict exists $sinks $root] } {
      dict lappend sinks $root [get_pins [$inst getName]/CLK]
    }
  }
}
set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [string match u_chan* [$inst getName]] } {
    lappend partitions [$inst getName]
  }
}

# Functional mode: each partition's insertion delay, as the tree balanced it
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set core_functional [mean_arrival [dict get $sinks $core_root]]
foreach name $partitions {
  dict set insertion $name [expr { $core_functional - [mean_arrival [get_pins $name/clk]] }]
}

# Capture mode: every branch on tck
create_clock -name tck -period 10.0 [get_ports tck]
set_case_analysis 1 [get_ports test_mode]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set core_capture [mean_arrival [dict get $sinks $core_root]]
balance_branch ring [[[$block findInst $ring_root] findITerm X] getNet] \
  [dict get $sinks $ring_root] $core_capture
foreach name $partitions {
  balance_branch $name [[[$block findInst $name] findITerm test_clk] getNet] \
    [get_pins $name/test_clk] [expr { $core_capture - [dict get $insertion $name] }]
}

# Leave the clocks and test controls as the flow had them, or the
# constraints read next lose their clock groups
unset_case_analysis [get_ports {test_mode scan_en}]
delete_clock [get_clocks tck]
