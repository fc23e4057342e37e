# Hierarchy of one corner: libraries, netlists and parasitics

# Needs level, partitions, corner and the procs level_netlist and level_spef.
set sram_corner [string map {m40C m55C} $corner]
set platform_libs "$::env(FLOW_HOME)/platforms/ihp-sg13g2/lib"
set kit_libs "$::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib"
read_liberty "$platform_libs/sg13g2_stdcell_$corner.lib"

set netlists [list [level_netlist channelizer]]
if {$level eq "jacksmelt"} { lappend netlists [level_netlist jacksmelt] }
set macros {}
foreach netlist $netlists {
    set handle [open $netlist]
    foreach {- macro} [regexp -all -inline -line {^\s*(RM_IHPSG13_\w+)\s} [read $handle]] { dict set macros $macro 1 }
    close $handle
}
foreach macro [dict keys $macros] {
    set lib "$platform_libs/${macro}_$sram_corner.lib"
    if {![file exists $lib]} { set lib "$kit_libs/${macro}_$sram_corner.lib" }
    read_liberty $lib
}

# Link the levels and annotate every copy
foreach netlist $netlists { read_verilog $netlist }
link_design $level

proc annotate {spef args} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef {*}$args $spef
    sta::set_path_divider /
}

if {$level eq "jacksmelt"} {
    annotate [level_spef jacksmelt $corner]
    foreach instance $partitions { annotate [level_spef channelizer $corner] -path $instance }
} else {
    annotate [level_spef channelizer $corner]
}
