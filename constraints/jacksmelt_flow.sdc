# Jacksmelt, implementation constraints

# Sample clock
create_clock -name clk -period 7.518 -waveform {0 3.759} [get_ports clk]

# Ring clock
create_clock -name ring_clk -period 50.0 -waveform {0 25} [get_ports ring_clk]

# Test clock
create_clock -name tck -period 10.0 -waveform {0 5} [get_ports tck]

# Shift clocks, once the tree is built
# Two generated clocks behind one clock mux stop the tree builder (CTS-0114), so before the tree every group runs on tck.
set shift_clocks {}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    for {set group 0} {$group < 5} {incr group} {
        set first_edge [expr {2 * $group + 1}]
        set gate [format {u_test_clocks.g_group\[%d\].u_shift_gate.u_cell/GCLK} $group]
        create_generated_clock -name shift_clk$group -source [get_ports tck] \
            -edges [list $first_edge [expr {$first_edge + 1}] [expr {$first_edge + 10}]] [get_pins $gate]
        lappend shift_clocks shift_clk$group
    }
}

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Clock muxes
# test_mode and scan_en are left free, so the root muxes pass a functional or a test clock and the group muxes
# pass tck or a shift clock, never both at once. The groups are logically exclusive: after the tree is built,
# OpenSTA went on timing shift_clk0 against clk under -physically_exclusive (-10.1 ns on fold-engine paths).
set_clock_groups -logically_exclusive -group {clk ring_clk} -group [concat tck $shift_clocks]
if {[llength $shift_clocks]} {
    set_clock_groups -logically_exclusive -group tck -group $shift_clocks
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Board drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set sample_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]
set test_clock [at_mean_arrival tck]

# ADC lanes
set_input_delay {*}$sample_clock -max 3.0 [get_ports adc_lane*]
set_input_delay {*}$sample_clock -min 0.0 [get_ports adc_lane*]

# PPS strobe
set_input_delay {*}$sample_clock -max 3.4 [get_ports pps]
set_input_delay {*}$sample_clock -min 0.0 [get_ports pps]

# Stream
set_output_delay {*}$sample_clock -max 3.75 [get_ports stream_*]
set_output_delay {*}$sample_clock -min 0.0 [get_ports stream_*]

# Register ring
set_input_delay {*}$ring_clock -max 22.0 [get_ports {ring_in_data* ring_in_frame}]
set_input_delay {*}$ring_clock -min 0.0 [get_ports {ring_in_data* ring_in_frame}]
set_output_delay {*}$ring_clock -max 22.0 [get_ports ring_out_*]
set_output_delay {*}$ring_clock -min 0.0 [get_ports ring_out_*]

# Scan ports on the capture clock
set_input_delay {*}$test_clock -max 4.0 [get_ports scan_in*]
set_input_delay {*}$test_clock -min 0.0 [get_ports scan_in*]
set_output_delay {*}$test_clock -max 4.0 [get_ports scan_out*]
set_output_delay {*}$test_clock -min 0.0 [get_ports scan_out*]

# Data ports in capture
# The tester holds every other port to 40% of the test clock period as well. The ring flops sit on their own
# branch of the test clock, so their input hold in capture is repaired only if the flow times it.
set data_inputs [get_ports {adc_lane* pps ring_in_data* ring_in_frame}]
set_input_delay {*}$test_clock -max 4.0 -add_delay $data_inputs
set_input_delay {*}$test_clock -min 0.0 -add_delay $data_inputs
set data_outputs [get_ports {stream_* ring_out_*}]
set_output_delay {*}$test_clock -max 4.0 -add_delay $data_outputs
set_output_delay {*}$test_clock -min 0.0 -add_delay $data_outputs

# Test controls
# test_mode and scan_en are left free, so that shift paths get hold repair.
# scan_en changes only while tck is low, a whole 50 ns tester cycle before the next rising edge.
set_input_delay {*}$test_clock -max 5.0 [get_ports scan_en]
set_input_delay {*}$test_clock -min 5.0 [get_ports scan_en]
set_multicycle_path -setup 5 -from [get_ports scan_en]
set_multicycle_path -hold 4 -from [get_ports scan_en]

# test_mode is static in every mode, so no path from it is timed.
set_input_delay {*}$test_clock -max 4.0 [get_ports test_mode]
set_false_path -from [get_ports test_mode]

# Reset ports
# In test mode the synchronizers are bypassed and the tester drives both resets like data, so they get the
# capture budget here. Recovery at every flop and partition and removal at the synchronizers are then repaired
# against the test clock. This also covers the functional bound of 7.5 ns to the synchronizers.
set_input_delay {*}$test_clock -max 4.0 [get_ports {rst_n ring_rst_n}]
set_input_delay {*}$test_clock -min 0.0 [get_ports {rst_n ring_rst_n}]

# Ring handshake and reset state
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
