# Timing repair after the clock tree, with shift-mode hold of rst_n at the chip's arrival

source [file dirname [info script]]/cts_repair.tcl

# Repair hold in shift mode
# The first mode named replaces the functional one, so the functional
# constraints are read again into a mode of their own afterwards, and the
# stage writes those.
set_mode shift
read_sdc $::env(CORE_SHIFT_REPAIR_SDC)
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_checks -path_delay min -corner slow -from [get_ports rst_n] -format end -digits 3
core_timing_report 4_cts_shift $::env(CORE_REPORTS)/4_cts_shift_timing.rpt
set_mode func
read_sdc $::env(CORE_CTS_SDC)
