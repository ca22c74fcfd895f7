# Antenna repair and report after global route

set core_flow_dir [file dirname [info script]]
source $core_flow_dir/timing.tcl

# Repair antennas with margin
# A ratio margin of 30% leaves room for the detailed routes, which run
# longer than the guides.
set before [check_antennas -report_file $::env(CORE_REPORTS)/5_1_grt_antennas_before.rpt]
repair_antennas sg13g2_antennanp -ratio_margin 30
check_placement -verbose
set after [check_antennas -report_file $::env(CORE_REPORTS)/5_1_grt_antennas.rpt]
utl::info FLW 920 "Global route antennas: $before violating nets before repair, $after after."

# Report timing on the global routes
estimate_parasitics -global_routing
core_timing_report 5_1_grt $::env(CORE_REPORTS)/5_1_grt_timing.rpt
