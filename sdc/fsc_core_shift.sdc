# fsc_core scan shift mode

source /opt/signoff/sdc.tcl

# Clock
create_clock -name scan_clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Propagate the clock once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Shift mode: both test pins are held high, so the three test clock muxes pass clk, every reset comes straight from rst_n, and every flop shifts.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.225 [all_outputs]

# Scan and tester ports
# host_data[7:0] carry the chain inputs and eng_data[7:0] the chain outputs. The tester drives and samples the other ports on the same clock.
set tester_inputs [get_ports {host_data[*] host_valid eng_stall ring_in ring_en rst_n}]
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 11.05 $tester_inputs
set_input_delay {*}$scan_outside -min 0.35 $tester_inputs
set_output_delay {*}$scan_outside -max 16.90 [all_outputs]
set_output_delay {*}$scan_outside -min 1.55 [all_outputs]
