# Channelizer, implementation constraints

# Clocks
create_clock -name clk -period 7.518 -waveform {0 3.759} [get_ports clk]
create_clock -name test_clk -period 10.0 -waveform {0 5} [get_ports test_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# The root clock mux passes one clock or the other, never both.
set_clock_groups -logically_exclusive -group clk -group test_clk

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drive and load at the partition pins
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set sample_clock [at_mean_arrival clk]
set test_clock [at_mean_arrival test_clk]

# Boundary budget, 4.0 ns outside the partition
set inputs [get_ports {adc_sample* coef_word* spectrum_start run requant_shift* wt_* bank_swap rst_n}]
set_input_delay {*}$sample_clock -max 4.0 $inputs
set_input_delay {*}$sample_clock -min 0.0 $inputs
set outputs [get_ports {chan_valid chan_first chan_data* overflow}]
set_output_delay {*}$sample_clock -max 4.0 $outputs
set_output_delay {*}$sample_clock -min 0.0 $outputs

# Scan ports on the capture clock
set_input_delay {*}$test_clock -max 4.0 [get_ports scan_in*]
set_input_delay {*}$test_clock -min 0.0 [get_ports scan_in*]
set_output_delay {*}$test_clock -max 4.0 [get_ports scan_out*]
set_output_delay {*}$test_clock -min 0.0 [get_ports scan_out*]

# Test controls
# test_mode and scan_en are left free, so that both clocks reach the registers and shift paths get hold repair.
# scan_en changes only while tck is low, a whole 50 ns tester cycle before the next rising edge.
set_input_delay {*}$test_clock -max 5.0 [get_ports scan_en]
set_input_delay {*}$test_clock -min 5.0 [get_ports scan_en]
set_multicycle_path -setup 5 -from [get_ports scan_en]
set_multicycle_path -hold 4 -from [get_ports scan_en]

# test_mode is static in every mode, so no path from it is timed.
set_input_delay {*}$test_clock -max 4.0 [get_ports test_mode]
set_false_path -from [get_ports test_mode]
