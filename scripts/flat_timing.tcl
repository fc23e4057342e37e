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

# Format JSON
source $root/scripts/json.tcl

# Find a level's netlist and parasitics
# The defaults are the exports of the level's last whole sign-off run. A variable such as
# FLAT_JACKSMELT_SPEF=/path/CORNER.spef points a level elsewhere.
proc level_netlist {level} {
    global root
    set variable "FLAT_[string toupper $level]_NETLIST"
    if {[info exists ::env($variable)]} { return $::env($variable) }
    return "$root/build/signoff/$level/layout/final.v"
}

proc level_spef {level corner} {
    global root
    set variable "FLAT_[string toupper $level]_SPEF"
    if {[info exists ::env($variable)]} { return [string map [list CORNER $corner] $::env($variable)] }
    return "$root/build/signoff/$level/parasitics/$corner.spef"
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

            # Reject any warning while the design and parasitics are read
            # A SPEF name that sta cannot find in the netlist is only a warning, and its net keeps no parasitics.
            set reading 1
            set warnings 0
            foreach line $lines {
                if {[regexp {^(ANNOTATION|FAIL)} $line]} { set reading 0 }
                if {$reading && [regexp {^(Warning|Error)} $line] && [incr warnings] <= 5} {
                    lappend results "FAIL $mode $corner while reading: $line"
                }
                if {[regexp {^(RESULT|BUDGET|ANNOTATION|FAIL)} $line]} { lappend results $line }
            }
            if {$warnings} { lappend results "FAIL $mode $corner: $warnings warnings while reading, see $log" }
            say "finished $mode at $corner"
        }
    }
    unset ::env(FLAT_MODE) ::env(FLAT_CORNER)

    # Sort the session lines
    set timing [dict create]
    set annotation [dict create]
    set budgets {}
    foreach line $results {
        switch -- [lindex $line 0] {
            RESULT {
                lassign $line - mode corner
                set values [lrange $line 3 end]
                if {[llength $values] != 6 || [lsearch -not [lmap value $values {string is double -strict $value}] 1] >= 0} {
                    lappend results "FAIL $mode $corner: cannot read $line"
                    set failed 1
                    continue
                }
                if {[lindex $values 0] > 1e20 || [lindex $values 3] > 1e20} {
                    lappend results "FAIL $mode $corner: no constrained path"
                    set failed 1
                }
                dict set timing [list $mode $corner] $values
            }
            ANNOTATION {
                lassign $line - mode corner - loadless - missing - partial
                dict set annotation [list $mode $corner] [list $loadless $missing $partial]
            }
            BUDGET { lappend budgets [lrange $line 1 end] }
            FAIL { set failed 1 }
        }
    }

    # Print the timing table
    puts ""
    puts [format "%-8s %-16s %9s %9s %7s %9s %9s %7s" mode corner "setup WNS" "TNS" failing "hold WNS" "TNS" failing]
    foreach mode $modes {
        foreach corner $corners {
            if {![dict exists $timing [list $mode $corner]]} continue
            set values [dict get $timing [list $mode $corner]]
            puts [format "%-8s %-16s %9.3f %9.3f %7d %9.3f %9.3f %7d" $mode $corner {*}$values]
            if {[lindex $values 0] < 0 || [lindex $values 3] < 0} { set failed 1 }
        }
    }

    # Print the annotation counts
    puts ""
    puts [format "%-8s %-16s %18s %16s %10s" mode corner "no parasitics" "partly annotated" "no load"]
    foreach mode $modes {
        foreach corner $corners {
            if {![dict exists $annotation [list $mode $corner]]} continue
            lassign [dict get $annotation [list $mode $corner]] loadless missing partial
            puts [format "%-8s %-16s %18d %16d %10d" $mode $corner $missing $partial $loadless]
        }
    }

    # Print the partition budgets
    puts ""
    foreach budget $budgets {
        lassign $budget corner instance direction side worst limit pin
        puts [format "%-16s %-8s %-6s %-7s %6.3f ns, limit %.1f ns, at %s" $corner $instance $direction $side $worst $limit $pin]
        if {$worst > $limit} { set failed 1 }
    }
    foreach line $results {
        if {[lindex $line 0] eq "FAIL"} { puts $line }
    }

    # Write the summary
    set sessions [expr {[llength $modes] * [llength $corners]}]
    set complete [expr {[dict size $timing] == $sessions && [dict size $annotation] == $sessions}]
    set verdict [expr {$failed || !$complete ? "FAIL" : "PASS"}]
    set inputs {}
    foreach name $levels {
        set files [list [level_netlist $name]]
        foreach corner $corners { lappend files [level_spef $name $corner] }
        foreach file [lsort -unique $files] {
            set digest [lindex [exec sha256sum $file] 0]
            lappend inputs [object level [quoted $name] file [quoted $file] sha256 [quoted $digest]]
        }
    }
    set entries {}
    foreach mode $modes {
        foreach corner $corners {
            set key [list $mode $corner]
            set fields [list mode [quoted $mode] corner [quoted $corner]]
            if {[dict exists $annotation $key]} {
                lassign [dict get $annotation $key] loadless missing partial
                lappend fields annotation [object unannotated_drivers_with_load $missing partly_annotated_drivers $partial drivers_without_load $loadless]
            }
            if {[dict exists $timing $key]} {
                lassign [dict get $timing $key] setup_wns setup_tns setup_failing hold_wns hold_tns hold_failing
                lappend fields setup [object wns [format %.4f $setup_wns] tns [format %.4f $setup_tns] failing_endpoints $setup_failing]
                lappend fields hold [object wns [format %.4f $hold_wns] tns [format %.4f $hold_tns] failing_endpoints $hold_failing]
            }
            lappend entries [object {*}$fields]
        }
    }
    set limits {}
    foreach budget $budgets {
        lassign $budget corner instance direction side worst limit pin
        lappend limits [object corner [quoted $corner] instance [quoted $instance] direction [quoted $direction] \
            side [quoted $side] worst $worst limit $limit pin [quoted $pin]]
    }
    set fields [list level [quoted $level] verdict [quoted $verdict] units [quoted ns] \
        inputs [array_of $inputs] sessions [array_of $entries] budgets [array_of $limits]]
    set handle [open $out/summary.json w]
    puts $handle "\{\n  [join [lmap {key value} $fields {string cat [quoted $key] {: } $value}] ",\n  "]\n\}"
    close $handle
    say "summary in $out/summary.json"

    if {!$complete} {
        say "FAIL: [dict size $timing] of $sessions sessions reported timing"
        exit 1
    }
    if {$failed} {
        say "FAIL: see the tables above and $out"
        exit 1
    }
    say "PASS: $level flat in [llength $modes] modes at [llength $corners] corners, every net annotated"
    exit 0
}

# One session: read the libraries of this corner
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
source [file join $root scripts hierarchy.tcl]

# Find the drivers without parasitics
# The extractor writes no net for a driver that has nothing else on it (the outputs of the clock
# trees' dummy loads and unused SRAM read data), so such a driver is counted apart. Any other driver
# without parasitics, or with loads missing from its parasitics, stops the session.
set report $out/${mode}_${corner}_annotation.rpt
report_parasitic_annotation -report_unannotated > $report
set handle [open $report]
set lines [split [string trimright [read $handle]] \n]
close $handle
set section ""
set loadless {}
set missing {}
set partial {}
foreach line $lines {
    if {[regexp {^Found \d+ unannotated drivers\.$} $line]} {
        set section unannotated
    } elseif {[regexp {^Found \d+ partially unannotated drivers\.$} $line]} {
        set section partial
    } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line - name]} {
        lappend partial $name
    } elseif {$section eq "partial" && [regexp {^  \S+$} $line]} {
        continue
    } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line - name]} {
        set driver [get_pins -quiet $name]
        if {![llength $driver]} { set driver [get_ports -quiet $name] }
        if {[llength $driver] != 1} {
            puts "FAIL $mode $corner: no single driver named $name in $report"
            exit 1
        }
        set pins 0
        set net [get_nets -quiet -of_objects $driver]
        if {$net ne "" && $net ne "NULL"} {
            set iterator [$net connected_pin_iterator]
            while {[$iterator has_next]} {
                $iterator next
                incr pins
            }
            $iterator finish
        }
        if {$pins > 1} { lappend missing $name } else { lappend loadless $name }
    } else {
        puts "FAIL $mode $corner: unexpected line in $report: $line"
        exit 1
    }
}
puts "ANNOTATION $mode $corner loadless [llength $loadless] missing [llength $missing] partial [llength $partial]"
if {[llength $missing] || [llength $partial]} {
    foreach name [lrange $missing 0 9] { puts "FAIL $mode $corner: no parasitics on $name" }
    foreach name [lrange $partial 0 9] { puts "FAIL $mode $corner: loads missing from the parasitics of $name" }
    puts "FAIL $mode $corner: [llength $missing] drivers without parasitics, [llength $partial] partly annotated, see $report"
    exit 1
}

# Read the committed constraints of the mode
cd $root
set ::clock_tree_built 1
read_sdc constraints/${level}_$mode.sdc

# Report setup and hold
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set setup_failing [sta::endpoint_violation_count max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
set hold_failing [sta::endpoint_violation_count min]
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $out/${mode}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 3 > $out/${mode}_${corner}_hold.rpt
puts "RESULT $mode $corner $setup_wns $setup_tns $setup_failing $hold_wns $hold_tns $hold_failing"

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
