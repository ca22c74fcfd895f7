# Derivative core constraints in shift mode for hold repair at the ports

source $::env(CORE_SHIFT_SDC_FILE)

# Tester inputs as the chip delivers them
# The chip gives them 2 ns after scan_clk at its pads. Through the pads
# they reach the core about 1.85 ns after the clock reaches the core's clk
# pin at the slow corner. The core's own clock tree then counts in full,
# which a budget against the registers' mean arrival leaves out.
set_input_delay -clock scan_clk -min 1.85 $tester_inputs
