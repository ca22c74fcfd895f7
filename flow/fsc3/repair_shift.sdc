# Derivative core constraints in shift mode for hold repair at the ports

source $::env(CORE_SHIFT_SDC_FILE)

# Tester inputs as the chip delivers them
# The chip gives them 2 ns after scan_clk at its pads. Through the pads
# they reach the core about 1.85 ns after the clock reaches the core's clk
# pin at the slow corner. The core's own clock tree then counts in full,
# which a budget against the registers' mean arrival leaves out.
set_input_delay -clock scan_clk -min 1.85 $tester_inputs

# host_data[3:0] cross the chip on long wires, each with a repeater, and
# reach the core 2.86 to 3.27 ns after clk at the slow corner (flat timing
# of make signoff on 6a20eea). Taken at 1.85 ns, they got up to 1.15 ns of
# hold delay that the chip did not need, and their functional bound to the
# first flop of a scan chain then failed by 0.71 ns at the chip. Give them
# 2.6 ns.
set_input_delay -clock scan_clk -min 2.6 [get_ports {host_data[0] host_data[1] host_data[2] host_data[3]}]
