# Timing repair after the clock tree

set core_flow_dir [file dirname [info script]]
source $core_flow_dir/timing.tcl

# Read the constraints again with the tree built
# The port delays then count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(CORE_CTS_SDC)

# Give every small clock a tree
source $core_flow_dir/clock_roots.tcl
estimate_parasitics -placement
core_timing_report 4_cts_built $::env(CORE_REPORTS)/4_cts_built_timing.rpt

# Repair setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
core_timing_report 4_cts $::env(CORE_REPORTS)/4_cts_timing.rpt
report_clock_skew -digits 3
