# Chip detailed route

read_db $::env(CHIP_IN_ODB)
set reports $::env(CHIP_REPORTS)

detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
  -output_drc $reports/detail_route_drc.rpt -verbose 1

# Repair what the antenna check still finds, then route again
set violations [check_antennas -report_file $reports/detail_route_antennas.rpt]
puts "Detailed route: $violations antenna violations"
if { $violations > 0 } {
  repair_antennas sg13g2_antennanp -ratio_margin 30
  detailed_placement
  check_placement
  detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
    -output_drc $reports/detail_route_drc.rpt -verbose 1
  set violations [check_antennas -report_file $reports/detail_route_antennas.rpt]
  puts "Detailed route: $violations antenna violations after repair"
}

# Count what is left: markers, opens and antenna violations. The markers
# are counted in the checker's report, which must exist.
set check_report $reports/detail_route_check.rpt
file delete -force $check_report
detailed_route -check_only -output_drc $check_report
if { ![file exists $check_report] } {
  error "The route check wrote no report."
}
set stream [open $check_report r]
set markers [regexp -all -line {^violation type:} [read $stream]]
close $stream
set opens [check_wiring]
puts "Detailed route: $markers DRC markers, $opens wiring faults, $violations antenna violations"
if { $markers > 0 || $opens > 0 || $violations > 0 } {
  write_db $::env(CHIP_OUT_ODB).failed
  error "The chip route is not clean."
}

write_db $::env(CHIP_OUT_ODB)
