# Channelizer, capture mode

# Group clock, one tck pulse
create_clock -name test_clk -period 10.0 -waveform {0 5} [get_ports test_clk]
set_clock_uncertainty -setup 0.25 [get_clocks test_clk]
set_clock_uncertainty -hold 0.05 [get_clocks test_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Capture: test clock selected, scan flops on functional data
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drive and load at the partition pins
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set test_clock [at_mean_arrival test_clk]

# Every port at 40% of the test clock period
set inputs [get_ports {adc_sample* coef_word* spectrum_start run requant_shift* wt_* bank_swap scan_in* rst_n}]
set_input_delay {*}$test_clock -max 4.0 $inputs
set_input_delay {*}$test_clock -min 0.0 $inputs
set outputs [get_ports {chan_valid chan_first chan_data* overflow scan_out*}]
set_output_delay {*}$test_clock -max 4.0 $outputs
set_output_delay {*}$test_clock -min 0.0 $outputs
