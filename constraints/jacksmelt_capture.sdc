# Jacksmelt, capture mode

# Test clock, one pulse to every group
create_clock -name tck -period 10.0 -waveform {0 5} [get_ports tck]
set_clock_uncertainty -setup 0.25 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [get_clocks tck]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Capture: test clocks selected, scan flops on functional data
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The tester stops the functional clocks, which the root muxes deselect in test mode anyway.
set_case_analysis 0 [get_ports {clk ring_clk}]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Board drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set test_clock [at_mean_arrival tck]

# Every port at 40% of the test clock period
# The synchronizers are bypassed, so the tester times both resets like data.
set inputs [get_ports {adc_lane* pps ring_in_data* ring_in_frame scan_in* rst_n ring_rst_n}]
set_input_delay {*}$test_clock -max 4.0 $inputs
set_input_delay {*}$test_clock -min 0.0 $inputs
set outputs [get_ports {stream_* ring_out_* scan_out*}]
set_output_delay {*}$test_clock -max 4.0 $outputs
set_output_delay {*}$test_clock -min 0.0 $outputs

# Partition scan inputs
# scan_en is held low here, so a partition's scan inputs reach only the scan data pins of flops
# that select their functional data. The partition's timing view is written with scan_en free
# and keeps those arcs, which this exception removes. make scan-inputs proves it on the
# partition's netlist.
set_false_path -setup -from [get_ports {scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19]}]
