# Chip global route

read_db $::env(CHIP_IN_ODB)

# Keep chip wires off Metal5 over the core
# The core's abstract leaves a band up to 3 um wide free of Metal5 along its
# edges, and a chip wire routed there stood 0.21 to 0.24 um from the core's
# 2 um Metal5 supply stripe over an SRAM, whose width asks 0.24 um (M5.e). The core's
# pins lie on Metal3 and Metal4, so nothing needs Metal5 there.
set block [ord::get_db_block]
set core_box [[$block findInst u_core] getBBox]
odb::dbObstruction_create $block [[ord::get_db_tech] findLayer Metal5] \
  [$core_box xMin] [$core_box yMin] [$core_box xMax] [$core_box yMax]
puts "Global route: Metal5 blocked over u_core"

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
