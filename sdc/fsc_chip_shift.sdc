# fsc_chip scan shift mode

# Clock
create_clock -name scan_clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Propagate the clock once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Shift mode: both test pins are held high, so the core's test clock muxes pass clk and every flop shifts.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Functional clocks
# The tester holds host_clk, eng_clk and ring_clk low while shifting. The core's test clock muxes select clk, so these pads clock nothing in this mode.
set_case_analysis 0 [get_ports {host_clk eng_clk ring_clk}]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# Scan and tester ports, at the pads
# host_data[7:0] carry the chain inputs and eng_data[7:0] the chain outputs. The tester drives and samples the other ports on the same clock.
set tester_inputs [get_ports {host_data[*] host_valid eng_stall ring_in ring_en rst_n}]
set_input_delay -clock scan_clk -max 10.0 $tester_inputs
set_input_delay -clock scan_clk -min 2.0 $tester_inputs
set_output_delay -clock scan_clk -max 10.0 [all_outputs]
set_output_delay -clock scan_clk -min 0.0 [all_outputs]
