# Parasitic views read flat

source [file join [file dirname [info script]] common.tcl]
set level [setting VIEWS_LEVEL]
set corner [setting VIEWS_CORNER]
set views [setting VIEWS_DIR]
set stdcell [dict get $corner_names $corner stdcell]
set sram [dict get $corner_names $corner sram]

# Read the netlists of this level and the one below
set levels [expr {$level eq "jacksmelt" ? {channelizer jacksmelt} : {channelizer}}]
read_liberty [input "$::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$stdcell.lib"]
set macros {}
foreach name $levels {
    set handle [open [input $views/$name/$name.v]]
    foreach {- macro} [regexp -all -inline -line {^\s*(RM_IHPSG13_\w+)\s} [read $handle]] { dict set macros $macro 1 }
    close $handle
}
foreach macro [dict keys $macros] {
    read_liberty [input "$::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$sram.lib"]
}
foreach name $levels {
    read_verilog $views/$name/$name.v
}
link_design $level

# Annotate every instance of the partition with its own parasitics
annotate $views/$level/${level}_$stdcell.spef
if {$level eq "jacksmelt"} {
    foreach instance [get_cells -filter "ref_name == channelizer" *] {
        annotate $views/channelizer/channelizer_$stdcell.spef -path [get_full_name $instance]
    }
}

# Accept only unannotated drivers that drive nothing
set report [setting VIEWS_WORK]/annotation_$corner.rpt
report_parasitic_annotation -report_unannotated > $report
set handle [open $report]
set lines [split [string trim [read $handle]] \n]
close $handle
set unannotated 0
foreach line $lines {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    incr unannotated
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { fail "$report names $name, which is no pin" }
    set net [$pin net]
    if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] > 1} {
        fail "$name drives a net that no SPEF annotates"
    }
}
say "$level flat at $corner: $unannotated drivers unannotated, all without loads"
