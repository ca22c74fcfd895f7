# Core constraints in shift mode for hold repair of rst_n at the chip's arrival

source $::env(CORE_SHIFT_SDC_FILE)

# In shift mode rst_n reaches every flop's reset pin straight through the
# test bypass, and the removal check there follows the whole clock tree,
# clock gates included. The core's shift view at the slow corner asked for
# 1.67 ns of hold at rst_n after the clock at the core's clk pin, and the
# chip, whose tester drives rst_n 2 ns after scan_clk at the pads, missed
# it by 0.13 ns: rst_n reaches the core about 1.5 ns after the clock does.
# The budget at the mean register arrival does not show that, so hold is
# repaired here for an arrival of 1.3 ns after the clock at the port, which
# keeps the chip's margin where the flat timing of the chip, with its own
# clock wire and slews, reads the check about 0.16 ns harder than the view.
set_input_delay -clock scan_clk -min 1.3 [get_ports rst_n]
