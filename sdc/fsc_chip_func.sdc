# fsc_chip functional mode

# Clocks
create_clock -name clk -period 7.518 [get_ports clk]
create_clock -name host_clk -period 10.0 [get_ports host_clk]
create_clock -name eng_clk -period 20.0 [get_ports eng_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Functional mode: both test pins are held low, so each test clock mux in the core passes its own clock.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# Host link, at the pads
set host_inputs [get_ports {host_data[*] host_valid}]
set_input_delay -clock host_clk -max 4.0 $host_inputs
set_input_delay -clock host_clk -min 1.0 $host_inputs
set_output_delay -clock host_clk -max 0.0 [get_ports host_ready]
set_output_delay -clock host_clk -min 0.0 [get_ports host_ready]

# host_data[7:0] also reach the first flop of each scan chain, clocked by clk, which scan_en holds idle in this mode. The core's view keeps that arc, so bound it as the core bounds its other crossings between asynchronous clocks, and drop its hold check.
set scan_heads [get_ports {host_data[0] host_data[1] host_data[2] host_data[3] host_data[4] host_data[5] host_data[6] host_data[7]}]
set_max_delay -ignore_clock_latency 7.5 -from $scan_heads -to [get_clocks clk]
set_false_path -hold -from $scan_heads -to [get_clocks clk]

# Engine video, at the pads
set engine_outputs [get_ports {eng_data[*] eng_valid eng_sol}]
set_input_delay -clock eng_clk -max 9.0 [get_ports eng_stall]
set_input_delay -clock eng_clk -min 2.0 [get_ports eng_stall]
set_output_delay -clock eng_clk -max 8.0 $engine_outputs
set_output_delay -clock eng_clk -min 0.0 $engine_outputs

# Configuration ring, at the pads
set ring_inputs [get_ports {ring_in ring_en}]
set_input_delay -clock ring_clk -max 18.0 $ring_inputs
set_input_delay -clock ring_clk -min 2.0 $ring_inputs
set_output_delay -clock ring_clk -max 20.0 [get_ports ring_out]
set_output_delay -clock ring_clk -min 0.0 [get_ports ring_out]

# Reset
# rst_n has no clock: the core asserts it asynchronously and releases it through its synchronizers. Bound the pad and chip wire to the core pin, whose own bound lies in the core, and drop the hold check.
set_max_delay -ignore_clock_latency 2.0 -from [get_ports rst_n] -to [get_pins u_core/rst_n]
set_false_path -hold -from [get_ports rst_n]
