# Timing repair after the clock tree, with shift-mode hold at the ports

source $::env(CORE_SCRIPTS)/cts_repair.tcl

# Repair hold of the tester inputs in shift mode
# The derivative's clock tree is deeper than the port budgets allow for, so
# at the chip the tester inputs missed hold at the slow corner in shift
# mode. The first mode named replaces the functional one, so the
# functional constraints are read again into a mode of their own, which the
# stage then writes out.
set_mode shift
read_sdc $::env(CORE_SHIFT_REPAIR_SDC)
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
report_checks -path_delay min -corner slow -from [all_inputs] -group_path_count 5 -format end -digits 3
set_mode func
read_sdc $::env(CORE_CTS_SDC)
