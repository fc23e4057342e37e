# Jacksmelt, shift mode

# Test clock
create_clock -name tck -period 10.0 -waveform {0 5} [get_ports tck]

# Shift clocks
# Each is tck gated by one phase bit, a 5 ns pulse every 50 ns rising 10 ns after the previous group's.
for {set group 0} {$group < 5} {incr group} {
    set first_edge [expr {2 * $group + 1}]
    set gate [format {u_test_clocks.g_group\[%d\].u_shift_gate.u_cell/GCLK} $group]
    create_generated_clock -name shift_clk$group -source [get_ports tck] \
        -edges [list $first_edge [expr {$first_edge + 1}] [expr {$first_edge + 10}]] [get_pins $gate]
}

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Shift: group shift clocks selected, scan flops on their chains
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester stops the functional clocks, which the root muxes deselect in test mode anyway.
set_case_analysis 0 [get_ports {clk ring_clk}]

# The tester holds both resets high for the whole shift, because a reset would clear the chains.
set_case_analysis 1 [get_ports {rst_n ring_rst_n}]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Board drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# Scan ports, 20 ns of the 50 ns cycle against their own group's shift clock
# Where a partition is read as its timing view, its registers are hidden, so its group's ports
# count from the group's clock at the partition's test clock pin. Flat, they count from the mean
# arrival at the partition's registers.
for {set group 0} {$group < 5} {incr group} {
    set partition [format u_chan%d [expr {$group - 1}]]
    if {$group > 0 && ![get_property [get_cells $partition] is_hierarchical]} {
        set shift_clock [list -clock shift_clk$group -reference_pin [get_pins $partition/test_clk]]
    } else {
        set shift_clock [at_mean_arrival shift_clk$group]
    }
    set scan_inputs {}
    set scan_outputs {}
    for {set bit [expr {4 * $group}]} {$bit < 4 * $group + 4} {incr bit} {
        lappend scan_inputs "scan_in\[$bit\]"
        lappend scan_outputs "scan_out\[$bit\]"
    }
    set_input_delay {*}$shift_clock -max 20.0 [get_ports $scan_inputs]
    set_input_delay {*}$shift_clock -min 0.0 [get_ports $scan_inputs]
    set_output_delay {*}$shift_clock -max 20.0 [get_ports $scan_outputs]
    set_output_delay {*}$shift_clock -min 0.0 [get_ports $scan_outputs]
}

# Other ports at 40% of the cycle, against group 0, which holds every register behind them
set top_clock [at_mean_arrival shift_clk0]
set inputs [get_ports {adc_lane* pps ring_in_data* ring_in_frame}]
set_input_delay {*}$top_clock -max 20.0 $inputs
set_input_delay {*}$top_clock -min 0.0 $inputs
set outputs [get_ports {stream_* ring_out_*}]
set_output_delay {*}$top_clock -max 20.0 $outputs
set_output_delay {*}$top_clock -min 0.0 $outputs
