# Second ECO pass of the top

# The first pass times the nets it makes or reroutes without their new wire,
# so some of its repairs fall short at sign-off: on run rel8's routed top it
# read +0.121 ns of setup, and sign-off read -0.130 ns at two fold RAM write
# data registers (trial eco-8a). A second pass reads the first pass's result
# on its own sign-off parasitics, where its view agrees with sign-off's, and
# repairs setup by sizes and pin swaps alone, which keep every net, then
# gives back hold where the sizes took it. On rel8's routed top it left one
# endpoint 0.022 ns short (trial eco-8b); a third pass made only pin swaps,
# whose rerouted wire its view did not see, and left it 0.039 ns short
# (trial eco-8d), so the flow runs one. Hold is repaired to 0.1 ns, as in
# the first pass, since the first pass's later trims left register paths
# at +0.062 ns against release 1.1's +0.066 ns (trial eco-9a).
source [file join [file dirname [info script]] eco_window.tcl]
puts "ECO pass: timing on the last pass's sign-off parasitics"
set window_start [window_report "before this pass" [window_measure]]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
repair_timing -hold -hold_margin 0.1
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Group 0's shift window after the sizes
window_check "this pass" $window_start
