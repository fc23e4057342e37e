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
say "wrote $output"
