# fsc_core functional mode

source /opt/signoff/sdc.tcl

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

# Functional mode: both test pins are held low, so each test clock mux passes its own clock and every scan flop takes its functional input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.225 [all_outputs]

# Host link
set host_inputs [get_ports {host_data[*] host_valid}]
set host_outside [at_mean_arrival host_clk]
set_input_delay {*}$host_outside -max 5.05 $host_inputs
set_input_delay {*}$host_outside -min -0.15 $host_inputs
set_output_delay {*}$host_outside -max 6.40 [get_ports host_ready]
set_output_delay {*}$host_outside -min 1.55 [get_ports host_ready]

# Engine video
set engine_outputs [get_ports {eng_data[*] eng_valid eng_sol}]
set engine_outside [at_mean_arrival eng_clk]
set_input_delay {*}$engine_outside -max 10.05 [get_ports eng_stall]
set_input_delay {*}$engine_outside -min 0.85 [get_ports eng_stall]
set_output_delay {*}$engine_outside -max 14.40 $engine_outputs
set_output_delay {*}$engine_outside -min 1.55 $engine_outputs

# Configuration ring
set ring_inputs [get_ports {ring_in ring_en}]
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 19.05 $ring_inputs
set_input_delay {*}$ring_outside -min 0.85 $ring_inputs
set_output_delay {*}$ring_outside -max 26.40 [get_ports ring_out]
set_output_delay {*}$ring_outside -min 1.55 [get_ports ring_out]

# Reset
# rst_n is asserted asynchronously and released by a synchronizer in each domain, so it has no clock. Bound it to one core clock period and drop the hold check, which the synchronizers make void.
set_max_delay -ignore_clock_latency 7.5 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Host FIFO crossings between host_clk and clk
# Gray pointers, the receiver enable and the FIFO reset pass two-flop synchronizers. Bound them to one core clock period, so a pointer changes one bit at a time at the far side, and drop hold, which is void between asynchronous clocks.
set_max_delay -ignore_clock_latency 7.5 -from [get_clocks host_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks host_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 7.5 -from [get_clocks clk] -to [get_clocks host_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks host_clk]

# Output FIFO crossings between clk and eng_clk
# Gray pointers, the committed-line count and the FIFO reset pass two-flop synchronizers. Bound them to one core clock period for the same reason, and drop hold between the asynchronous clocks.
set_max_delay -ignore_clock_latency 7.5 -from [get_clocks clk] -to [get_clocks eng_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks eng_clk]
set_max_delay -ignore_clock_latency 7.5 -from [get_clocks eng_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks eng_clk] -to [get_clocks clk]

# Ring update and status crossings
# Toggles and status bits pass two-flop synchronizers, and the shadows load ring fields that are held until the acknowledge returns. Bound each to one period of the faster clock, and drop hold between the asynchronous clocks.
set_max_delay -ignore_clock_latency 7.5 -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 7.5 -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency 10.0 -from [get_clocks ring_clk] -to [get_clocks host_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks host_clk]
set_max_delay -ignore_clock_latency 10.0 -from [get_clocks host_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks host_clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency 20.0 -from [get_clocks ring_clk] -to [get_clocks eng_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks eng_clk]
set_max_delay -ignore_clock_latency 20.0 -from [get_clocks eng_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks eng_clk] -to [get_clocks ring_clk]

# Scan chain crossing
# The chains take the clock domains in turn, and one lockup latch passes a chain from eng_clk to host_clk. scan_en holds that path idle here, but it is a real path between asynchronous clocks, so bound it like the others and drop hold.
set_max_delay -ignore_clock_latency 10.0 -from [get_clocks eng_clk] -to [get_clocks host_clk]
set_false_path -hold -from [get_clocks eng_clk] -to [get_clocks host_clk]
