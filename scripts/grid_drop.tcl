# Static drop of a level's grid after placement

set root [file normalize [file join [file dirname [info script]] ..]]
set level $::env(GRID_LEVEL)
set database $::env(GRID_DB)
set out $::env(GRID_OUT)
set own_mw $::env(GRID_OWN_MW)
set partition_mw [expr {[info exists ::env(GRID_PARTITION_MW)] ? $::env(GRID_PARTITION_MW) : 0}]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set volts 1.2
file mkdir $out

proc say {text} {
  puts "grid_drop: $text"
  flush stdout
}

# Read the placed level at the typical corner
read_db $database

# Take each layer's resistance from the kit's technology LEF
# The flow's set_layer_rc, fitted for wire estimates, is stored in the
# database and gives Metal1 ten times its sheet resistance.
set tech_lef [open $platform/lef/sg13g2_tech.lef]
set layer ""
set restored 0
while {[gets $tech_lef line] >= 0} {
  if {[regexp {^\s*(VIA|VIARULE|SITE|MACRO)\s} $line]} {
    break
  }
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer [[ord::get_db_tech] findLayer $name]
  } elseif {$layer ne "" && $layer ne "NULL" &&
            [regexp {^\s*RESISTANCE\s+(RPERSQ\s+)?([0-9.]+)\s*;} $line -> per_square value]} {
    $layer setResistance $value
    incr restored
    set layer ""
  }
}
close $tech_lef
if {$restored < 12} {
  say "FAIL: only $restored layer resistances read from the technology LEF"
  exit 1
}
say "$restored layer resistances from the technology LEF"
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach lib [glob -nocomplain $platform/lib/RM_IHPSG13_*_typ_1p20V_25C.lib] {
  read_liberty $lib
}
if {$level eq "jacksmelt"} {
  read_liberty $::env(GRID_PARTITION_LIB)
}
read_sdc $root/constraints/${level}_flow.sdc


# Spread the level's own measured power over its cells by area
# Before the clock tree a clock driver carries every sink, so the power that
# sta gives each cell at placement is no guide; the macros keep their own.
set partitions {}
set cells {}
set area 0.0
set macro_w 0.0
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {[string match sg13g2_fill_* $master]} {
    continue
  } elseif {$master eq "channelizer"} {
    lappend partitions $inst
  } elseif {[string match RM_IHPSG13_* $master]} {
    set watts [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
    set_pdnsim_inst_power -inst [[sta::sta_to_db_inst $inst] getName] -power $watts
    set macro_w [expr {$macro_w + $watts}]
  } else {
    set cell_area [get_property [get_lib_cells -of_objects $inst] area]
    lappend cells [list $inst $cell_area]
    set area [expr {$area + $cell_area}]
  }
}
set density [expr {($own_mw * 1e-3 - $macro_w) / $area}]
if {$area <= 0.0 || $density <= 0.0} {
  say "FAIL: no cell area to carry $own_mw mW"
  exit 1
}
say "own cells: [llength $cells] on [format %.0f $area] um2, SRAMs [format %.2f [expr {$macro_w * 1e3}]] mW, [format %.3f [expr {$density * 1e9}]] uW per 1000 um2"
foreach entry $cells {
  lassign $entry inst cell_area
  set_pdnsim_inst_power -inst [[sta::sta_to_db_inst $inst] getName] -power [expr {$cell_area * $density}]
}
foreach inst $partitions {
  set_pdnsim_inst_power -inst [[sta::sta_to_db_inst $inst] getName] -power [expr {$partition_mw * 1e-3}]
}
say "partitions: [llength $partitions] at $partition_mw mW each"

# Drop on each rail, fed at the level's supply pins
set limit $::env(GRID_LIMIT_PCT)
set status 0
set summary {}
foreach net {VDD VSS} {
  set ideal [expr {$net eq "VDD" ? $volts : 0.0}]
  set_pdnsim_net_voltage -net $net -voltage $ideal
  analyze_power_grid -net $net -voltage_file $out/$net.voltage.csv -error_file $out/$net.error.rpt
  set worst 0.0
  set where ""
  set nodes 0
  set file [open $out/$net.voltage.csv]
  gets $file
  while {[gets $file line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] < 6} {
      say "FAIL: unread line in $net.voltage.csv: $line"
      exit 1
    }
    incr nodes
    set drop [expr {abs([lindex $fields 5] - $ideal)}]
    if {$drop > $worst} {
      set worst $drop
      set where "[lindex $fields 0] at ([lindex $fields 3], [lindex $fields 4])"
    }
  }
  close $file
  if {$nodes == 0} {
    say "FAIL: no node voltages for $net"
    exit 1
  }
  set percent [expr {100.0 * $worst / $volts}]
  set verdict [expr {$percent <= $limit ? "PASS" : "FAIL"}]
  if {$verdict ne "PASS"} {
    set status 1
  }
  say [format "%s %s: worst drop %.2f mV (%.3f%%, limit %.3f%%) at %s over %d nodes" $verdict $net \
    [expr {$worst * 1e3}] $percent $limit $where $nodes]
  lappend summary "\"$net\": {\"drop_mv\": [format %.3f [expr {$worst * 1e3}]], \"drop_pct\": [format %.4f $percent]}"
}
set file [open $out/summary.json w]
puts $file "{\"level\": \"$level\", \"own_mw\": $own_mw, \"partition_mw\": $partition_mw, \"limit_pct\": $limit, [join $summary {, }]}"
close $file
say [expr {$status ? "GRID DROP FAIL" : "GRID DROP PASS"}]
exit $status
