# Scan chains by location

source $::env(FLOW_DIR)/common/floorplan_scan_cells.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)
set band [expr {int($::env(SCAN_BAND) * $dbu)}]

# Name of what drives a flop's clock net, which tells its clock domain
proc clock_source { inst } {
  set net [[$inst findITerm CLK] getNet]
  if { $net eq "NULL" } {
    return ""
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [[$iterm getInst] getName]
    }
  }
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  return ""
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

# Order each domain in serpentine bands from south to north, largest domain first
set keyed {}
dict for {source insts} $domains {
  lappend keyed [list [llength $insts] $source]
}
set order {}
foreach item [lsort -integer -decreasing -index 0 $keyed] {
  set points {}
  foreach inst [dict get $domains [lindex $item 1]] {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend points [list $row $along $inst]
  }
  foreach point [lsort -integer -index 0 [lsort -integer -index 1 $points]] {
    lappend order [lindex $point 2]
  }
  puts "Scan: domain [lindex $item 1] has [lindex $item 0] flops"
}

# Cut the order into chains whose lengths differ by one at most
set total [llength $order]
set chains {}
set start 0
for {set k 0} {$k < $chain_count} {incr k} {
  set length [expr {$total / $chain_count + ($k < $total % $chain_count ? 1 : 0)}]
  set chain [lrange $order $start [expr {$start + $length - 1}]]
  incr start $length

  # A chain never ends on a synchronizer's first stage
  set last [expr {[llength $chain] - 1}]
  while { $last > 0 && [matches_pattern $::env(SCAN_NO_END) [[lindex $chain $last] getName]] } {
    set chain [lreplace $chain [expr {$last - 1}] $last \
      [lindex $chain $last] [lindex $chain [expr {$last - 1}]]]
    incr last -1
  }
  lappend chains $chain
}

# Buffer that drives a scan output port from the last flop
set buffer_master [$db findMaster $::env(SCAN_OUT_BUFFER)]

# Stitch each chain from its scan input port to its scan output port
set file [open $::env(RESULTS_DIR)/scan_chains.json w]
puts $file "\{\n  \"design\": \"$::env(DESIGN_NAME)\",\n  \"chains\": \["
for {set k 0} {$k < $chain_count} {incr k} {
  set chain [lindex $chains $k]
  set in_port [$block findBTerm "$::env(SCAN_IN)\[$k\]"]
  set out_port [$block findBTerm "$::env(SCAN_OUT)\[$k\]"]

  # Input port to the first flop
  set net [$in_port getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block "$::env(SCAN_IN)_$k"]
    $in_port connect $net
  }
  foreach inst $chain {
    [$inst findITerm SCD] connect $net
    set net [output_net $inst Q]
  }

  # Last flop to the output port, replacing the constant from synthesis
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
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$k"]
  lassign [[lindex $chain end] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set port_net [odb::dbNet_create $block "$::env(SCAN_OUT)_$k"]
  [$buffer findITerm X] connect $port_net
  $out_port connect $port_net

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
