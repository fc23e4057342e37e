# Flat timing of the hierarchy

set root [file normalize [file join [file dirname [info script]] ..]]
set level [expr {[info exists ::env(FLAT_LEVEL)] ? $::env(FLAT_LEVEL) : "jacksmelt"}]
set out [expr {[info exists ::env(FLAT_OUT)] ? $::env(FLAT_OUT) : "$root/build/scripts/flat_timing/$level"}]
set partitions {u_chan0 u_chan1 u_chan2 u_chan3}
set modes {func shift capture}
set corners {slow_1p08V_125C fast_1p32V_m40C}
file mkdir $out

proc say {text} {
    puts "flat_timing: $text"
    flush stdout
}

# Find a level's netlist and parasitics
# Sign-off's own export of a whole run comes first, then the flow's final results.
proc level_netlist {level} {
    global root
    set variable "FLAT_[string toupper $level]_NETLIST"
    if {[info exists ::env($variable)]} { return $::env($variable) }
    set signed_off "$root/build/signoff/$level/layout/final.v"
    if {[file exists $signed_off]} { return $signed_off }
    return "$root/build/flow/$level/results/6_final.v"
}

proc level_spef {level corner} {
    global root
    set variable "FLAT_[string toupper $level]_SPEF"
    if {[info exists ::env($variable)]} { return [string map [list CORNER $corner] $::env($variable)] }
    if {[file exists "$root/build/signoff/$level/layout/final.v"]} {
        return "$root/build/signoff/$level/parasitics/$corner.spef"
    }
    return "$root/build/flow/$level/results/6_final.spef"
}

# Run every mode and corner in a session of its own
# One session cannot drop an SDC, so this script starts itself once for each pair and sums up.
if {![info exists ::env(FLAT_MODE)]} {
    set levels [expr {$level eq "jacksmelt" ? {channelizer jacksmelt} : {channelizer}}]
    set missing 0
    foreach name $levels {
        say "$name netlist [level_netlist $name]"
        if {![file exists [level_netlist $name]]} { say "FAIL: [level_netlist $name] is missing"; set missing 1 }
        if {[level_spef $name [lindex $corners 0]] eq [level_spef $name [lindex $corners end]]} {
            say "note: one $name SPEF serves both corners, so its figures are estimates"
        }
        foreach corner $corners {
            set spef [level_spef $name $corner]
            say "$name parasitics at $corner: $spef"
            if {![file exists $spef]} { say "FAIL: $spef is missing"; set missing 1 }
        }
    }
    if {$missing} { exit 1 }

    set jobs [expr {[info exists ::env(FLAT_JOBS)] ? $::env(FLAT_JOBS) : 3}]
    set pending {}
    foreach mode $modes {
        foreach corner $corners { lappend pending [list $mode $corner] }
    }
    set running {}
    set results {}
    set failed 0
    while {[llength $pending] || [llength $running]} {
        while {[llength $pending] && [llength $running] < $jobs} {
            lassign [lindex $pending 0] mode corner
            set pending [lrange $pending 1 end]
            set ::env(FLAT_MODE) $mode
            set ::env(FLAT_CORNER) $corner
            set log "$out/${mode}_$corner.log"
            file delete -force $log.status
            say "starting $mode at $corner, log in $log"
            exec sh -c "sta -no_init -no_splash -exit [file normalize [info script]] > $log 2>&1; echo \$? > $log.status" &
            lappend running [list $mode $corner]
        }
        after 2000
        foreach job $running {
            lassign $job mode corner
            set log "$out/${mode}_$corner.log"
            if {![file exists $log.status]} continue
            after 200
            set running [lsearch -all -inline -not -exact $running $job]
            set handle [open $log.status]
            set status [string trim [read $handle]]
            close $handle
            set handle [open $log]
            set lines [split [string trim [read $handle]] \n]
            close $handle
            if {$status ne "0"} {
                set failed 1
                say "the session for $mode at $corner failed, status $status:"
                puts [join [lrange $lines end-4 end] \n]
            }
            foreach line $lines {
                if {[regexp {^(RESULT|BUDGET|ANNOTATION|FAIL)} $line]} { lappend results $line }
            }
            say "finished $mode at $corner"
        }
    }
    unset ::env(FLAT_MODE) ::env(FLAT_CORNER)

    # Sum up
    puts ""
    puts [format "%-8s %-16s %10s %10s %10s %10s" mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
    set seen 0
    foreach line $results {
        if {[lindex $line 0] eq "RESULT"} {
            lassign $line - mode corner setup_wns setup_tns hold_wns hold_tns
            puts [format "%-8s %-16s %10.3f %10.3f %10.3f %10.3f" $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
            incr seen
            if {$setup_wns < 0 || $hold_wns < 0} { set failed 1 }
        }
    }
    puts ""
    foreach line $results {
        if {[lindex $line 0] eq "BUDGET"} {
            lassign $line - corner instance direction side worst limit pin
            puts [format "%-16s %-8s %-6s %-7s %6.3f ns, limit %.1f ns, at %s" $corner $instance $direction $side $worst $limit $pin]
            if {$worst > $limit} { set failed 1 }
        }
    }
    foreach line $results {
        if {[lindex $line 0] in {ANNOTATION FAIL}} { puts $line }
        if {[lindex $line 0] eq "FAIL"} { set failed 1 }
    }
    if {$seen != [llength $modes] * [llength $corners]} {
        say "FAIL: $seen of [expr {[llength $modes] * [llength $corners]}] sessions reported"
        exit 1
    }
    if {$failed} {
        say "FAIL: see the table above and $out"
        exit 1
    }
    say "PASS: $level flat in [llength $modes] modes at [llength $corners] corners"
    exit 0
}

# One session: read the libraries of this corner
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
source [file join $root scripts hierarchy.tcl]
report_parasitic_annotation > $out/${mode}_${corner}_annotation.rpt
set handle [open $out/${mode}_${corner}_annotation.rpt]
set annotation [string trim [read $handle]]
close $handle
puts "ANNOTATION $mode $corner [regsub -all {\s+} $annotation { }]"

# Read the committed constraints of the mode
cd $root
set ::clock_tree_built 1
read_sdc constraints/${level}_$mode.sdc

# Report setup and hold
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $out/${mode}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 3 > $out/${mode}_${corner}_hold.rpt
puts "RESULT $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns"

# Measure the partition boundary budgets
# Each functional pin is split where the path enters or leaves the partition's first or last cell: the time
# outside counts from the mean clock arrival at the partition's registers, the time inside from that cell.
if {$level ne "jacksmelt" || $mode ne "func"} { exit 0 }

set budget_inside 2.5
set budget_outside 4.0
set skipped {clk test_clk rst_n test_mode scan_en scan_in* scan_out*}

foreach instance $partitions {
    set latencies {}
    foreach pin [all_registers -clock_pins] {
        set name [get_full_name $pin]
        if {![string match "$instance/*" $name]} continue
        if {[string match "*lgcp*" [get_full_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]]} continue
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {$early eq "" || $late eq ""} continue
        lappend latencies [expr {($early + $late) / 2.0}]
    }
    if {![llength $latencies]} {
        puts "FAIL $corner $instance: no clocked register found"
        continue
    }
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]

    set worst [dict create]
    foreach pin [get_pins $instance/*] {
        set port [lindex [split [get_full_name $pin] /] end]
        set skip 0
        foreach pattern $skipped { if {[string match $pattern $port]} { set skip 1 } }
        if {$skip} continue
        set direction [get_property $pin direction]
        set ends [find_timing_paths -through $pin -path_delay max]
        if {![llength $ends]} continue
        set points [get_property [lindex $ends 0] points]
        set arrivals {}
        set inside {}
        foreach point $points {
            lappend arrivals [get_property $point arrival]
            lappend inside [string match "$instance/*" [get_full_name [get_property $point pin]]]
        }
        set end_arrival [lindex $arrivals end]
        if {$direction eq "input"} {
            set index [lsearch -exact $inside 1]
            if {$index < 0} continue
            set boundary [lindex $arrivals $index]
            set sides [list outside [expr {$boundary - $mean}] inside [expr {$end_arrival - $boundary}]]
        } else {
            set index [lsearch -exact -all $inside 1]
            if {![llength $index]} continue
            set boundary [lindex $arrivals [lindex $index end]]
            set sides [list inside [expr {$boundary - $mean}] outside [expr {$end_arrival - $boundary}]]
        }
        foreach {side value} $sides {
            set key [list $direction $side]
            if {![dict exists $worst $key] || $value > [lindex [dict get $worst $key] 0]} {
                dict set worst $key [list $value [get_full_name $pin]]
            }
        }
    }
    dict for {key value} $worst {
        lassign $key direction side
        set limit [expr {$side eq "inside" ? $budget_inside : $budget_outside}]
        puts "BUDGET $corner $instance $direction $side [format %.3f [lindex $value 0]] $limit [lindex $value 1]"
    }
}
exit 0
