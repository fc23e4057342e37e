# Clock arrivals of the hierarchy

set root [file normalize [file join [file dirname [info script]] ..]]
set level jacksmelt
set out [expr {[info exists ::env(FLAT_OUT)] ? $::env(FLAT_OUT) : "$root/build/scripts/clock_arrivals"}]
set sdc_dir [expr {[info exists ::env(ARRIVALS_SDC)] ? $::env(ARRIVALS_SDC) : "$root/constraints"}]
set partitions {u_chan0 u_chan1 u_chan2 u_chan3}
set corners {slow_1p08V_125C fast_1p32V_m40C}
set modes {func {clk ring_clk} capture {tck}}
file mkdir $out

proc say {text} {
    puts "clock_arrivals: $text"
    flush stdout
}

# Find a level's netlist and parasitics
# The defaults are the exports of the level's last whole sign-off run; FLAT_LEVEL_NETLIST and
# FLAT_LEVEL_SPEF (with CORNER in the name) point a level elsewhere.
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

# Run each mode and corner in a session of its own
if {![info exists ::env(FLAT_MODE)]} {
    set missing 0
    foreach name {channelizer jacksmelt} {
        say "$name netlist [level_netlist $name]"
        if {![file exists [level_netlist $name]]} { say "FAIL: [level_netlist $name] is missing"; set missing 1 }
        foreach corner $corners {
            say "$name parasitics at $corner: [level_spef $name $corner]"
            if {![file exists [level_spef $name $corner]]} { say "FAIL: [level_spef $name $corner] is missing"; set missing 1 }
        }
    }
    say "constraints from $sdc_dir"
    if {$missing} { exit 1 }
    set failed 0
    set results {}
    foreach {mode clocks} $modes {
        foreach corner $corners {
            set ::env(FLAT_MODE) $mode
            set ::env(FLAT_CORNER) $corner
            set log "$out/${mode}_$corner.log"
            say "measuring $mode at $corner, log in $log"
            set crashed [catch {exec sta -no_init -no_splash -exit [file normalize [info script]] > $log 2>@1}]
            set handle [open $log]
            set lines [split [string trim [read $handle]] \n]
            close $handle
            if {$crashed} {
                set failed 1
                say "the session of $mode at $corner failed:"
                puts [join [lrange $lines end-4 end] \n]
            }
            set found {}
            foreach line $lines {
                if {[regexp {^(ARRIVAL|PIN|FAIL)} $line]} { lappend results $line }
                if {[lindex $line 0] eq "ARRIVAL"} { lappend found [lindex $line 3] }
            }
            foreach clock $clocks {
                if {[lsearch -exact $found $clock] < 0} {
                    lappend results "FAIL $mode $corner $clock reaches no register"
                }
            }
        }
    }

    # Sum up
    puts ""
    puts [format "%-8s %-16s %-9s %-11s %9s %9s %9s  %s" mode corner clock registers count earliest latest latest_pin]
    foreach line $results {
        if {[lindex $line 0] ne "ARRIVAL"} continue
        lassign $line - mode corner clock where count earliest latest pin
        puts [format "%-8s %-16s %-9s %-11s %9d %9.3f %9.3f  %s" $mode $corner $clock $where $count $earliest $latest $pin]
    }
    puts ""
    foreach line $results {
        if {[lindex $line 0] eq "PIN"} {
            lassign $line - mode corner clock pins
            puts [format "%-8s %-16s %-9s at the first cell inside each partition %s" $mode $corner $clock [join [lmap value $pins {format %.3f $value}]]]
        } elseif {[lindex $line 0] eq "FAIL"} {
            puts $line
            set failed 1
        }
    }
    if {$failed} {
        say "FAIL: see the table above and $out"
        exit 1
    }
    say "done: [llength [lsearch -all -index 0 $results ARRIVAL]] measurements"
    exit 0
}

# One session: read the hierarchy of this corner
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
source [file join $root scripts hierarchy.tcl]
set ::clock_tree_built 1
read_sdc $sdc_dir/${level}_$mode.sdc
set_clock_latency -source 0 [all_clocks]

# Latest rising arrival at each register clock pin, top and partitions apart
# Each arrival counts from the clock edge that launches it, so a register
# behind an inverter counts from the falling edge. RAMs and clock gates are
# left out.
proc edge_arrival {pin} {
    set latest {}
    foreach vertex [$pin vertices] {
        set paths [$vertex path_iterator rise max]
        while {[$paths has_next]} {
            set path [$paths next]
            set tag [$path tag]
            if {![regexp {^\d+ \S+ [\^v](?:min|max) (\S+) ([\^v]) } $tag -> clock mark]} {
                error "unparsed path tag '$tag' at [get_full_name $pin]"
            }
            if {[string first " (clock " $tag] < 0} continue
            set waveform [[sta::find_clock $clock] waveform]
            set edge [expr {$mark eq "^" ? [lindex $waveform 0] : [lindex $waveform 1]}]
            set arrival [expr {([$path arrival] - $edge) * 1e9}]
            if {![dict exists $latest $clock] || $arrival > [dict get $latest $clock]} {
                dict set latest $clock $arrival
            }
        }
        $paths finish
    }
    return $latest
}

sta::find_timing -full_update
set arrivals {}
foreach pin [all_registers -clock_pins] {
    set master [get_full_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
    if {[string match "*lgcp*" $master] || [string match "*RM_IHPSG13*" $master]} continue
    set name [get_full_name $pin]
    set where [expr {[lsearch -exact $partitions [lindex [split $name /] 0]] < 0 ? "top" : "partitions"}]
    dict for {clock late} [edge_arrival $pin] {
        dict lappend arrivals [list $clock $where] [list $late $name]
    }
}
set wanted [dict get $modes $mode]
dict for {key registers} $arrivals {
    lassign $key clock where
    if {[lsearch -exact $wanted $clock] < 0} continue
    set sorted [lsort -real -index 0 $registers]
    puts "ARRIVAL $mode $corner $clock $where [llength $sorted] [lindex $sorted 0 0] [lindex $sorted end 0] [lindex $sorted end 1]"
}

# Partition clock pins, read at the first cell inside
set pin_name [expr {$mode eq "func" ? "clk" : "test_clk"}]
set clock [expr {$mode eq "func" ? "clk" : "tck"}]
set pins {}
foreach instance $partitions {
    set late {}
    foreach load [get_pins -of_objects [get_nets $instance/$pin_name]] {
        if {[get_property $load is_hierarchical] || [get_property $load direction] ne "input"} continue
        set arrival [get_property $load arrival_max_rise]
        if {$arrival ne "" && ($late eq "" || $arrival > $late)} { set late $arrival }
    }
    if {$late eq ""} {
        puts "FAIL $mode $corner $instance/$pin_name reaches no cell with an arrival"
        continue
    }
    lappend pins $late
}
puts "PIN $mode $corner $clock/$pin_name [list $pins]"
exit 0
