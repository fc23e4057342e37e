# Placement checks and timing

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report $::env(REPORTS_DIR)/3_3_place_gp_checks.rpt
set failures {}

# Supply pins on supply nets
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      incr open_supplies
    }
  }
}
if { $open_supplies > 0 } {
  lappend failures "$open_supplies supply pins unconnected"
}

# Macros inside the core, in an allowed orientation, apart from each other
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
       [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend failures "macro $name outside the core"
  }
  if { [$inst getOrient] ni $::env(MACRO_ORIENTATIONS) } {
    lappend failures "macro $name in [$inst getOrient]"
  }
  if { ![$inst isFixed] } {
    lappend failures "macro $name not fixed"
  }
  foreach other $boxes {
    lassign $other other_name x0 y0 x1 y1
    if { [$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0 } {
      lappend failures "macro $name overlaps $other_name"
    }
  }
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Endpoints without a constraint
check_setup -unconstrained_endpoints > $::env(REPORTS_DIR)/3_3_place_gp_unconstrained.rpt
set channel [open $::env(REPORTS_DIR)/3_3_place_gp_unconstrained.rpt]
set unconstrained [regexp -all -line {^\s+\S} [read $channel]]
close $channel
if { $unconstrained > 0 } {
  lappend failures "$unconstrained unconstrained endpoints"
}

# Utilization of the core by cells and macros
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] in {CORE BLOCK} || [string match CORE* [$master getType]] } {
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * $used / $core_area}]

# Setup and hold at the corners, with placement parasitics
estimate_parasitics -placement
set channel [open $report w]
puts $channel [format "utilization %.1f%% (cells and macros %.0f um2, core %.0f um2)" \
  $utilization [expr {$used / $dbu / $dbu}] [expr {$core_area / $dbu / $dbu}]]
close $channel
report_worst_slack -max -digits 3 >> $report
report_tns -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_tns -min -digits 3 >> $report
report_checks -path_delay max -scenes slow -group_path_count 20 -format end >> $report
report_checks -path_delay max -scenes slow -group_path_count 3 -sort_by_slack -fields {fanout capacitance slew} \
  -digits 3 >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 -format end >> $report
puts [exec head -5 $report]

if { [llength $failures] > 0 } {
  foreach failure $failures {
    puts "Check failed: $failure"
  }
  utl::error FLW 902 "Global placement checks failed ([llength $failures])"
}
