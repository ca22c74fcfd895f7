# Derivative core constraints for repair after the clock tree

source $::env(CORE_FUNC_SDC)

# Hold margin at the SRAM inputs
# Hold repair keeps 0.1 ns more at every SRAM pin captured at the fast
# corner, since the kit's fast SRAM view is at -55 C and the cells' at -40 C.
set_clock_uncertainty -hold 0.15 [get_pins -hierarchical *u_macro/*_CLK]
