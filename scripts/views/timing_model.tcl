# Timing view of one corner

source [file join [file dirname [info script]] common.tcl]
set level [setting VIEWS_LEVEL]
set corner [setting VIEWS_CORNER]
set output [setting VIEWS_OUTPUT]
set constraints [input [setting VIEWS_FLOW_SDC]]
set parasitics [input [setting VIEWS_SPEF]]

# Load the layout of record with this corner only
# With several corners loaded, the fast view got the slow corner's clock-to-output.
read_db [input [setting VIEWS_ODB]]
read_corner_libraries $corner

# Drop the ports' driving cells
# write_timing_model counts a driving cell into the port's arcs, and the clock
# port's into every arc of that clock, while the parent times its own drivers.
set handle [open $constraints]
set kept {}
set dropped 0
foreach line [split [read $handle] \n] {
    if {[string match set_driving_cell* $line]} {
        incr dropped
        continue
    }
    lappend kept $line
}
close $handle
say "$dropped driving cells dropped"
set model_sdc [setting VIEWS_WORK]/model_$corner.sdc
set handle [open $model_sdc w]
puts $handle [join $kept \n]
close $handle
read_sdc $model_sdc

# Annotate the sign-off parasitics of this corner
annotate $parasitics

# Write the model from the built tree
# The parent adds its own source latency.
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_$corner $output
input $output

# Find the clock tree path values of a view
# Gives {line pin side edge value} for each values line of a
# min_clock_tree_path or max_clock_tree_path group.
proc clock_tree_values {lines} {
    set found {}
    set pin ""
    set side ""
    set edge ""
    set index 0
    foreach line $lines {
        if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin] || [regexp {^\s*timing\(\)} $line]} {
            set side ""
        }
        regexp {^\s*timing_type : (min|max)_clock_tree_path;} $line -> side
        regexp {^\s*cell_(rise|fall)\(} $line -> edge
        if {$side ne "" && [regexp {^\s*values\("([^"]+)"\);} $line -> value]} {
            lappend found [list $index $pin $side $edge $value]
        }
        incr index
    }
    return $found
}

proc read_lines {path} {
    set handle [open [input $path]]
    set lines [split [read $handle] \n]
    close $handle
    return $lines
}

# Take the clock tree paths of each block below
set internal {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set name [$master getName]
        if {![$master isBlock] || [string match RM_IHPSG13_* $name]} continue
        foreach entry [clock_tree_values [read_lines [setting VIEWS_DIR]/$name/${name}_$corner.lib]] {
            lassign $entry - pin side edge value
            dict set internal $name $pin $side $edge $value
        }
    }
}

# Keep the earliest or the latest arrival under a key
proc keep {variable side arrival args} {
    upvar $variable figures
    if {![dict exists $figures {*}$args]
        || ($side eq "min" && $arrival < [dict get $figures {*}$args])
        || ($side eq "max" && $arrival > [dict get $figures {*}$args])} {
        dict set figures {*}$args $arrival
    }
}

# Measure the latency of each clock port
# write_timing_model gives clock tree paths that are not bounds over the
# register clock pins, so each edge's earliest and latest arrival there is
# measured and written over its figures, a block below adding its own clock
# tree path. Only clock paths count, because report_clock_latency also counts
# data paths that end on a clock pin (scan_en through the top's clock muxes to
# each partition's test_clk). This runs after write_timing_model because a
# timing update before it moves the model's clock-to-output arcs.
sta::find_timing -full_update
set latencies {}
set report [setting VIEWS_WORK]/clock_arrivals_$corner.rpt
set report_handle [open $report w]
puts $report_handle "# Clock arrival at each register clock pin of $level at $corner (ns), source latency 0"
puts $report_handle "# port pin min_rise max_rise min_fall max_fall"
foreach clock [all_clocks] {
    set name [get_name $clock]
    set sources [$clock sources]
    if {[$clock is_generated] || [llength $sources] != 1 || ![llength [get_ports -quiet [get_full_name $sources]]]} continue
    set port [get_full_name $sources]
    if {[dict exists $latencies $port]} { fail "$port carries more than one clock" }
    set edge_times [dict create rise [lindex [$clock waveform] 0] fall [lindex [$clock waveform] 1]]
    set registers [all_registers -clock_pins -clock $clock]
    if {![llength $registers]} { fail "clock $name reaches no register" }
    foreach register $registers {
        set master [get_property [get_cells -of_objects $register] ref_name]
        set master_pin [get_property $register lib_pin_name]
        set arrivals {}
        foreach vertex [$register vertices] {
            foreach transition {rise fall} {
                foreach side {min max} {
                    set extra 0.0
                    if {[dict exists $internal $master $master_pin $side $transition]} {
                        set extra [dict get $internal $master $master_pin $side $transition]
                    }
                    set paths [$vertex path_iterator $transition $side]
                    while {[$paths has_next]} {
                        set path [$paths next]
                        set tag [$path tag]
                        if {![regexp {^\d+ \S+ [\^v](?:min|max) (\S+) ([\^v]) } $tag -> path_clock mark]} {
                            fail "unparsed path tag '$tag' at [get_full_name $register]"
                        }
                        if {$path_clock ne $name || [string first " (clock " $tag] < 0} continue
                        set edge [expr {$mark eq "^" ? "rise" : "fall"}]
                        set arrival [expr {([$path arrival] - [dict get $edge_times $edge]) * 1e9 + $extra}]
                        keep arrivals $side $arrival $side $edge
                    }
                    $paths finish
                }
            }
        }
        set fields {}
        foreach {side edge} {min rise max rise min fall max fall} {
            if {![dict exists $arrivals $side $edge]} {
                lappend fields -
                continue
            }
            set arrival [dict get $arrivals $side $edge]
            lappend fields [format %.4f $arrival]
            keep latencies $side $arrival $port $side $edge
        }
        puts $report_handle "$port [get_full_name $register] [join $fields { }]"
    }
    foreach side {min max} {
        foreach edge {rise fall} {
            if {![dict exists $latencies $port $side $edge]} { fail "no $side $edge arrival of $name at its registers" }
        }
    }
    say [format "%s at %s: %d register clock pins, rise %.4f to %.4f ns, fall %.4f to %.4f ns" $port $corner \
        [llength $registers] [dict get $latencies $port min rise] [dict get $latencies $port max rise] \
        [dict get $latencies $port min fall] [dict get $latencies $port max fall]]
}
close $report_handle
say "wrote $report"

# Write the measured figures into the view
# A port reached both through inverting and through non-inverting paths (tck at
# the top) has a group of each timing sense, and both get the same bounds.
set lines [read_lines $output]
set replaced {}
foreach entry [clock_tree_values $lines] {
    lassign $entry index port side edge -
    if {![dict exists $latencies $port $side $edge]} { fail "$output has a clock tree path on $port, which has no measured latency" }
    lset lines $index [regsub {values\("[^"]+"\)} [lindex $lines $index] [format {values("%.5f")} [dict get $latencies $port $side $edge]]]
    dict set replaced $port $side $edge 1
}
dict for {port -} $latencies {
    foreach side {min max} {
        foreach edge {rise fall} {
            if {![dict exists $replaced $port $side $edge]} { fail "$output has no $side clock tree path $edge value on $port" }
        }
    }
}
set handle [open $output w]
puts -nonewline $handle [join $lines \n]
close $handle
say "wrote $output with the measured clock tree paths of [join [dict keys $latencies] {, }]"
