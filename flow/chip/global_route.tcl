# Chip global route

read_db $::env(CHIP_IN_ODB)

# Keep signals on Metal2 to Metal5, under the power ring and straps
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2-Metal5 0.3

global_route -verbose -congestion_report_file $::env(CHIP_REPORTS)/global_route_congestion.rpt

# Protect the pad-to-core nets where the abstracts give gate areas
set violations [check_antennas -report_file $::env(CHIP_REPORTS)/global_route_antennas.rpt]
puts "Global route: $violations antenna violations"
if { $violations > 0 } {
  repair_antennas sg13g2_antennanp -ratio_margin 30
  check_placement
  set violations [check_antennas -report_file $::env(CHIP_REPORTS)/global_route_antennas.rpt]
  puts "Global route: $violations antenna violations after repair"
}

write_db $::env(CHIP_OUT_ODB)
