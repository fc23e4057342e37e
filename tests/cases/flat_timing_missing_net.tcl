# Flat timing with one net cut out
# The flat-timing check must fail on these parasitics: the top's SPEF of each corner loses the
# first net that reaches u_chan0. Run it with tclsh from the repository.

set root [file normalize [file join [file dirname [info script]] .. ..]]
set out [expr {[info exists ::env(FLAT_OUT)] ? $::env(FLAT_OUT) : "$root/build/scripts/flat_timing/missing_net"}]
set source [expr {[info exists ::env(FLAT_JACKSMELT_SPEF)] ? $::env(FLAT_JACKSMELT_SPEF) : "$root/build/signoff/jacksmelt/parasitics/CORNER.spef"}]
file mkdir $out

proc say {text} {
    puts "flat_timing_missing_net: $text"
    flush stdout
}

# Cut the net from each corner's SPEF
set cut ""
foreach corner {slow_1p08V_125C fast_1p32V_m40C} {
    set spef [string map [list CORNER $corner] $source]
    say "reading $spef"
    set input [open $spef]
    set output [open $out/$corner.spef w]
    set names [dict create]
    set instance ""
    set block {}
    while {[gets $input line] >= 0} {
        if {[regexp {^(\*\d+) (\S+)$} $line - index name]} {
            dict set names $index $name
            if {$name eq "u_chan0"} { set instance $index }
        }
        if {[regexp {^\*D_NET (\*\d+) } $line - index]} { set block [list $line]; continue }
        if {![llength $block]} { puts $output $line; continue }
        lappend block $line
        if {$line ne "*END"} continue
        set wanted [expr {$cut eq "" || $cut eq [dict get $names $index]}]
        if {$wanted && $instance ne "" && [lsearch -glob $block "\\*I [string map {* \\*} $instance]:*"] >= 0} {
            set cut [dict get $names $index]
            say "cutting net $cut ($index) from the $corner SPEF"
        } else {
            puts $output [join $block \n]
        }
        set block {}
    }
    close $input
    close $output
    if {$cut eq ""} {
        say "FAIL: no net of $spef reaches u_chan0"
        exit 1
    }
}

# Run the check on the cut parasitics
set ::env(FLAT_JACKSMELT_SPEF) $out/CORNER.spef
set ::env(FLAT_OUT) $out/check
file delete -force $out/check
say "running the flat-timing check, log in $out/check.log"
set status [catch {exec sta -no_init -no_splash -exit $root/scripts/flat_timing.tcl > $out/check.log 2>@1}]
set sessions 0
foreach log [glob -nocomplain $out/check/*_*C.log] {
    set handle [open $log]
    incr sessions [regexp -line {^ANNOTATION .* (missing|partial) [1-9]} [read $handle]]
    close $handle
}
if {$status && $sessions == 6} {
    say "PASS: the check failed, and each of its 6 sessions found the net $cut unannotated"
    exit 0
}
say "FAIL: status $status, and $sessions of 6 sessions found the net $cut unannotated"
exit 1
