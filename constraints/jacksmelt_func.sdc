# Jacksmelt, functional mode

# Sample clock
create_clock -name clk -period 7.518 -waveform {0 3.759} [get_ports clk]

# Ring clock
create_clock -name ring_clk -period 50.0 -waveform {0 25} [get_ports ring_clk]

# Test clock, idle
# The shift-clock divider is held in reset while test_mode is low, but its flops still need a clock.
create_clock -name tck -period 10.0 -waveform {0 5} [get_ports tck]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls at their functional values
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Hold the partitions' test clocks low
# Each partition selects clk at its own root mux while test_mode is low, so the tck that its group mux passes
# reaches no register there.
for {set group 1} {$group < 5} {incr group} {
    set group_mux [format {u_test_clocks.g_group\[%d\].u_group_mux.u_cell/X} $group]
    set_case_analysis 0 [get_pins $group_mux]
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

# ADC lanes, converters at the south edge
set_input_delay {*}$sample_clock -max 3.0 [get_ports adc_lane*]
set_input_delay {*}$sample_clock -min 0.0 [get_ports adc_lane*]

# PPS strobe
set_input_delay {*}$sample_clock -max 3.4 [get_ports pps]
set_input_delay {*}$sample_clock -min 0.0 [get_ports pps]

# Stream to the serializer across the die
set_output_delay {*}$sample_clock -max 3.75 [get_ports stream_*]
set_output_delay {*}$sample_clock -min 0.0 [get_ports stream_*]

# Register ring
set_input_delay {*}$ring_clock -max 22.0 [get_ports {ring_in_data* ring_in_frame}]
set_input_delay {*}$ring_clock -min 0.0 [get_ports {ring_in_data* ring_in_frame}]
set_output_delay {*}$ring_clock -max 22.0 [get_ports ring_out_*]
set_output_delay {*}$ring_clock -min 0.0 [get_ports ring_out_*]

# Scan ports, idle, at 40% of the period
set_input_delay {*}$sample_clock -max 3.0 [get_ports scan_in*]
set_input_delay {*}$sample_clock -min 0.0 [get_ports scan_in*]
set_output_delay {*}$sample_clock -max 3.0 [get_ports scan_out*]
set_output_delay {*}$sample_clock -min 0.0 [get_ports scan_out*]

# Partition scan inputs
# scan_en is held low here, so a partition's scan inputs reach only the scan data pins of flops
# that select their functional data. The partition's timing view is written with scan_en free
# and keeps those arcs, which this exception removes. make scan-inputs proves it on the
# partition's netlist.
set_false_path -setup -from [get_ports {scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19]}]

# Reset ports
# Both resets are asynchronous and reach only their synchronizers, so the path to the first stages is bounded instead.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Ring handshake and reset state
# Request, acknowledge and the reset state pass through two-stage synchronizers and the data they qualify is held,
# so every path between the two clocks is bounded to one sample clock period instead of timed.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
