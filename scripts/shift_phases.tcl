# Shift phases of the scan groups

set root [file normalize [file join [file dirname [info script]] ..]]
set level [expr {[info exists ::env(FLAT_LEVEL)] ? $::env(FLAT_LEVEL) : "jacksmelt"}]
set out [expr {[info exists ::env(FLAT_OUT)] ? $::env(FLAT_OUT) : "$root/build/scripts/shift_phases/$level"}]
set partitions {u_chan0 u_chan1 u_chan2 u_chan3}
set corners {slow_1p08V_125C fast_1p32V_m40C}
set cycle 50.0
set separation_limit 8.0
set skew_limit 0.6
file mkdir $out

proc say {text} {
    puts "shift_phases: $text"
    flush stdout
}

# Format JSON
source $root/scripts/json.tcl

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

# Run each corner in a session of its own
if {![info exists ::env(FLAT_CORNER)]} {
    file delete -force $out/summary.json
    set levels [expr {$level eq "jacksmelt" ? {channelizer jacksmelt} : {channelizer}}]
    foreach name $levels {
        say "$name netlist [level_netlist $name]"
        if {![file exists [level_netlist $name]]} { say "FAIL: [level_netlist $name] is missing"; exit 1 }
        if {[level_spef $name [lindex $corners 0]] eq [level_spef $name [lindex $corners end]]} {
            say "note: one $name SPEF serves both corners, so its figures are estimates"
        }
        foreach corner $corners {
            say "$name parasitics at $corner: [level_spef $name $corner]"
            if {![file exists [level_spef $name $corner]]} { say "FAIL: [level_spef $name $corner] is missing"; exit 1 }
        }
    }
    set failed 0
    set results {}
    foreach corner $corners {
        set ::env(FLAT_CORNER) $corner
        set log "$out/$corner.log"
        say "measuring at $corner, log in $log"
        set crashed [catch {exec sta -no_init -no_splash -exit [file normalize [info script]] > $log 2>@1}]
        set handle [open $log]
        set lines [split [string trim [read $handle]] \n]
        close $handle
        if {$crashed} {
            set failed 1
            say "the session at $corner failed:"
            puts [join [lrange $lines end-4 end] \n]
        }
        foreach line $lines {
            if {[regexp {^(GROUP|APART|SCAN_EN|FAIL)} $line]} { lappend results $line }
        }
    }

    # Sum up
    puts ""
    puts [format "%-16s %-6s %-12s %9s %9s %9s %9s" corner group clock registers earliest latest skew]
    foreach line $results {
        if {[lindex $line 0] ne "GROUP"} continue
        lassign $line - corner group clock count earliest latest skew
        puts [format "%-16s %-6s %-12s %9d %9.3f %9.3f %9.3f" $corner $group $clock $count $earliest $latest $skew]
        if {$skew >= $skew_limit} { set failed 1 }
    }
    puts ""
    foreach line $results {
        if {[lindex $line 0] eq "APART"} {
            lassign $line - corner first second distance
            puts [format "%-16s groups %s and %s at least %.3f ns apart, limit %.1f ns" $corner $first $second $distance $separation_limit]
            if {$distance < $separation_limit} { set failed 1 }
        } elseif {[lindex $line 0] eq "SCAN_EN"} {
            lassign $line - corner sinks earliest latest
            puts [format "%-16s scan_en reaches %d pins from %.3f to %.3f ns, limit %.1f ns" $corner $sinks $earliest $latest $cycle]
            if {$latest >= $cycle} { set failed 1 }
        } elseif {[lindex $line 0] eq "FAIL"} {
            puts $line
            set failed 1
        }
    }
    set groups [llength [lsearch -all -index 0 $results GROUP]]
    set expected [expr {[llength $corners] * ($level eq "jacksmelt" ? 5 : 1)}]

    # Write the summary
    set verdict [expr {$failed || $groups != $expected ? "FAIL" : "PASS"}]
    set inputs {}
    foreach name $levels {
        set files [list [level_netlist $name]]
        foreach corner $corners { lappend files [level_spef $name $corner] }
        foreach file [lsort -unique $files] {
            set digest [lindex [exec sha256sum $file] 0]
            lappend inputs [object level [quoted $name] file [quoted $file] sha256 [quoted $digest]]
        }
    }
    set group_entries {}
    set apart_entries {}
    set scan_enable_entries {}
    set failures {}
    foreach line $results {
        switch -- [lindex $line 0] {
            GROUP {
                lassign $line - corner group clock count earliest latest skew
                lappend group_entries [object corner [quoted $corner] group $group clock [quoted $clock] registers $count \
                    earliest $earliest latest $latest skew $skew]
            }
            APART {
                lassign $line - corner first second distance
                lappend apart_entries [object corner [quoted $corner] first $first second $second distance $distance]
            }
            SCAN_EN {
                lassign $line - corner sinks earliest latest
                lappend scan_enable_entries [object corner [quoted $corner] sinks $sinks earliest $earliest latest $latest]
            }
            FAIL { lappend failures [quoted $line] }
        }
    }
    set fields [list level [quoted $level] verdict [quoted $verdict] units [quoted ns] \
        skew_limit $skew_limit separation_limit $separation_limit cycle $cycle inputs [array_of $inputs] \
        groups [array_of $group_entries] apart [array_of $apart_entries] scan_en [array_of $scan_enable_entries] \
        failures [array_of $failures]]
    set handle [open $out/summary.json w]
    puts $handle "\{\n  [join [lmap {key value} $fields {string cat [quoted $key] {: } $value}] ",\n  "]\n\}"
    close $handle
    say "summary in $out/summary.json"

    if {$groups != $expected} {
        say "FAIL: $groups of $expected group measurements"
        exit 1
    }
    if {$failed} {
        say "FAIL: see the table above and $out"
        exit 1
    }
    say "PASS: [expr {$expected / [llength $corners]}] groups at [llength $corners] corners"
    exit 0
}

# One session: read the libraries of this corner
set corner $::env(FLAT_CORNER)
source [file join $root scripts hierarchy.tcl]

cd $root
set ::clock_tree_built 1
read_sdc constraints/${level}_shift.sdc

# Sort the registers into groups
# Group 0 is the top, group g the partition u_chan(g-1). A partition alone stands for group 1.
proc group_of {name} {
    global level partitions
    if {$level ne "jacksmelt"} { return 1 }
    set index [lsearch -exact $partitions [lindex [split $name /] 0]]
    return [expr {[string first / $name] < 0 ? 0 : $index + 1}]
}

set arrivals {}
foreach pin [all_registers -clock_pins] {
    set master [get_full_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]

    # Leave out clock gates, and the RAMs, whose clocks are gated off in shift
    if {[string match "*lgcp*" $master] || [string match "*RM_IHPSG13*" $master]} continue
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    set name [get_full_name $pin]
    set group [group_of $name]

    # Leave out the divider, which runs on tck and is on no chain
    if {$clocks eq "tck"} continue
    set expected [expr {$level eq "jacksmelt" ? "shift_clk$group" : "test_clk"}]
    if {$clocks ne $expected} {
        puts "FAIL $corner register $name of group $group is clocked by {$clocks}, not $expected"
        continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
        puts "FAIL $corner register $name of group $group has no clock arrival"
        continue
    }
    dict lappend arrivals $group [list $early $late $name]
}

# Report each group's arrivals and skew
# Skew compares the late arrivals, so that the 5% derate of the shared tree does not count as skew.
set windows {}
foreach group [lsort -integer [dict keys $arrivals]] {
    set registers [dict get $arrivals $group]
    set earliest [tcl::mathfunc::min {*}[lmap item $registers { lindex $item 0 }]]
    set latest [tcl::mathfunc::max {*}[lmap item $registers { lindex $item 1 }]]
    set lates [lsort -real -index 1 $registers]
    set skew [expr {[lindex $lates end 1] - [lindex $lates 0 1]}]
    set clock [expr {$level eq "jacksmelt" ? "shift_clk$group" : "test_clk"}]
    puts "GROUP $corner $group $clock [llength $registers] $earliest $latest $skew"
    say "group $group: earliest [lindex $lates 0 2], latest [lindex $lates end 2]"
    dict set windows $group [list $earliest $latest]
}

# Keep the groups apart around the tester cycle
foreach first [dict keys $windows] {
    foreach second [dict keys $windows] {
        if {$second <= $first} continue
        lassign [dict get $windows $first] first_start first_end
        lassign [dict get $windows $second] second_start second_end
        set gaps {}
        foreach {start end} [list $second_start $first_end [expr {$first_start + $cycle}] $second_end] {
            lappend gaps [expr {$start - $end}]
        }
        puts "APART $corner $first $second [tcl::mathfunc::min {*}$gaps]"
    }
}

# Measure the scan_en network
# Case analysis holds scan_en in every mode, so it is released here and timed from an edge at 0 ns.
unset_case_analysis [get_ports scan_en]
create_clock -name scan_en_edge -period $cycle
set_input_delay 0 -clock scan_en_edge [get_ports scan_en]
set sinks {}
foreach pin [get_pins -hierarchical */SCE] {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late ne ""} { lappend sinks [list $early $late] }
}
foreach pin [get_pins -hierarchical -quiet *u_group_mux.u_cell/S] {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late ne ""} { lappend sinks [list $early $late] }
}
if {![llength $sinks]} {
    puts "FAIL $corner scan_en reaches no scan enable pin"
} else {
    set earliest [tcl::mathfunc::min {*}[lmap item $sinks { lindex $item 0 }]]
    set latest [tcl::mathfunc::max {*}[lmap item $sinks { lindex $item 1 }]]
    puts "SCAN_EN $corner [llength $sinks] $earliest $latest"
}
exit 0
