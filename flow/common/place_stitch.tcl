# Scan chains by location

source $::env(FLOW_DIR)/common/floorplan_scan_cells.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)
set band [expr {int($::env(SCAN_BAND) * $dbu)}]

# Source of a flop's clock, followed back through clock gates
proc clock_source { inst } {
  set iterm [$inst findITerm CLK]
  while { 1 } {
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      return ""
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
        break
      }
    }
    if { $driver eq "" } {
      foreach bterm [$net getBTerms] {
        return [$bterm getName]
      }
      return ""
    }
    set gate [$driver getInst]
    set gate_clock [$gate findITerm CLK]
    if { [[$driver getMTerm] getName] ne "GCLK" || $gate_clock eq "NULL" } {
      return [$gate getName]
    }
    set iterm $gate_clock
  }
}

# Flops in serpentine bands from south to north
proc serpentine { insts band } {
  set points {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend points [list $row $along $inst]
  }
  return [lmap point [lsort -integer -index 0 [lsort -integer -index 1 $points]] {
    lindex $point 2
  }]
}

# Lengths of count parts of a list, differing by one at most
proc part_lengths { total count } {
  set lengths {}
  for {set k 0} {$k < $count} {incr k} {
    lappend lengths [expr {$total / $count + ($k < $total % $count ? 1 : 0)}]
  }
  return $lengths
}

# Net on an output pin, created when the pin drives nothing
proc output_net { inst pin } {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Collect scan flops by clock domain
set scan_masters [dict values $::scan_twins]
set domains [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] in $scan_masters } {
    dict lappend domains [clock_source $inst] $inst
  }
}

# The largest domain begins and ends every chain, and the other domains go in
# the middle, so that the scan ports always meet flops of that domain
set keyed {}
dict for {source insts} $domains {
  lappend keyed [list [llength $insts] $source]
  puts "Scan: domain $source has [llength $insts] flops"
}
set keyed [lsort -integer -decreasing -index 0 $keyed]
set main [serpentine [dict get $domains [lindex $keyed 0 1]] $band]
set others {}
foreach item [lrange $keyed 1 end] {
  lappend others {*}[serpentine [dict get $domains [lindex $item 1]] $band]
}

# Cut both orders into chains whose lengths differ by one at most
set total [expr {[llength $main] + [llength $others]}]
set chain_lengths [part_lengths $total $chain_count]
set other_lengths [part_lengths [llength $others] $chain_count]
set chains {}
set main_start 0
set other_start 0
foreach length $chain_lengths other_length $other_lengths {
  set main_length [expr {$length - $other_length}]
  set head [expr {$main_length / 2}]
  set part [lrange $main $main_start [expr {$main_start + $main_length - 1}]]
  set chain [concat [lrange $part 0 [expr {$head - 1}]] \
    [lrange $others $other_start [expr {$other_start + $other_length - 1}]] \
    [lrange $part $head end]]
  incr main_start $main_length
  incr other_start $other_length

  # A chain never ends on a synchronizer's first stage
  set last [expr {[llength $chain] - 1}]
  while { $last > 0 && [matches_pattern $::env(SCAN_NO_END) [[lindex $chain $last] getName]] } {
    set chain [lreplace $chain [expr {$last - 1}] $last \
      [lindex $chain $last] [lindex $chain [expr {$last - 1}]]]
    incr last -1
  }
  lappend chains $chain
}

# Buffer beside a port between two nets
proc port_buffer { port name input output } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_BUFFER)] $name]
  set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
}

# Stitch each chain from its scan input port to its scan output port
set file [open $::env(RESULTS_DIR)/scan_chains.json w]
puts $file "\{\n  \"design\": \"$::env(DESIGN_NAME)\",\n  \"chains\": \["
for {set k 0} {$k < $chain_count} {incr k} {
  set chain [lindex $chains $k]
  set in_port [$block findBTerm "$::env(SCAN_IN)\[$k\]"]
  set out_port [$block findBTerm "$::env(SCAN_OUT)\[$k\]"]

  # Input port through a buffer at the pin to the first flop
  set port_net [$in_port getNet]
  if { $port_net eq "NULL" } {
    set port_net [odb::dbNet_create $block "$::env(SCAN_IN)_$k"]
    $in_port connect $port_net
  }
  set net [odb::dbNet_create $block "$::env(SCAN_IN)_${k}_buffered"]
  port_buffer $in_port "scan_in_buffer_$k" $port_net $net
  foreach inst $chain {
    [$inst findITerm SCD] connect $net
    set net [output_net $inst Q]
  }

  # Last flop through a buffer at the pin to the output port, replacing the
  # constant from synthesis
  set old [$out_port getNet]
  $out_port disconnect
  if { $old ne "NULL" && [llength [$old getBTerms]] == 0 } {
    set loads 0
    foreach iterm [$old getITerms] {
      if { ![$iterm isOutputSignal] } {
        incr loads
      }
    }
    if { $loads == 0 } {
      foreach iterm [$old getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old
    }
  }
  set port_net [odb::dbNet_create $block "$::env(SCAN_OUT)_$k"]
  $out_port connect $port_net
  port_buffer $out_port "scan_out_buffer_$k" $net $port_net

  # Chain definition for the test floor, first cell nearest the scan input,
  # with names as the netlist writes them
  set names {}
  foreach inst $chain {
    lappend names "\"[string map {\\ {}} [$inst getName]]\""
  }
  puts $file "    \{\"scan_in\": \"[$in_port getName]\", \"scan_out\": \"[$out_port getName]\",\
    \"length\": [llength $chain],\n     \"cells\": \[[join $names {, }]\]\}[expr {$k < $chain_count - 1 ? {,} : {}}]"
  puts "Scan: chain $k from [$in_port getName] to [$out_port getName], [llength $chain] flops"
}
puts $file "  \]\n\}"
close $file

global_connect
