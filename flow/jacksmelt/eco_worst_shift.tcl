# RAM outputs after the last change
eco_ram_outputs

# Reset removal after the trims
eco_reset_removal

# Group 0's shift window after the changes

# The sizes above touch launching registers and the trim touched leaves, so
# group 0's window is read once more on every register before the database
# is legalized and routed again.
source [file join [file dirname [info script]] eco_window.tcl]
window_check "the ECO's changes" $::eco_window_start
