# Channelizer, shift mode

# Group shift clock, a 5 ns pulse every 50 ns
create_clock -name test_clk -period 50.0 -waveform {0 5} [get_ports test_clk]
set_clock_uncertainty -setup 0.25 [get_clocks test_clk]
set_clock_uncertainty -hold 0.05 [get_clocks test_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Shift: test clock selected, scan flops on their chains
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester holds rst_n high for the whole shift, because a reset would clear the chains.
set_case_analysis 1 [get_ports rst_n]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drive and load at the partition pins
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set test_clock [at_mean_arrival test_clk]

# Scan ports, 25 ns outside: 20 ns at the chip pins and 5 ns across the top
set_input_delay {*}$test_clock -max 25.0 [get_ports scan_in*]
set_input_delay {*}$test_clock -min 0.0 [get_ports scan_in*]
set_output_delay {*}$test_clock -max 25.0 [get_ports scan_out*]
set_output_delay {*}$test_clock -min 0.0 [get_ports scan_out*]

# Other ports at 40% of the period
set inputs [get_ports {adc_sample* coef_word* spectrum_start run requant_shift* wt_* bank_swap}]
set_input_delay {*}$test_clock -max 20.0 $inputs
set_input_delay {*}$test_clock -min 0.0 $inputs
set outputs [get_ports {chan_valid chan_first chan_data* overflow}]
set_output_delay {*}$test_clock -max 20.0 $outputs
set_output_delay {*}$test_clock -min 0.0 $outputs
