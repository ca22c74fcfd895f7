# Hand-off timing reports of chip and core

# Load and constrain chip and core flat, as the flat timing check does
source [file join [file dirname [info script]] flat_timing.tcl]
if { [llength $missing] } {
  error "[llength $missing] loaded drivers have no parasitics"
}

set out $::env(HANDOFF_TIMING_OUT)
set stem $::env(HANDOFF_TIMING_STEM)
file mkdir $out

# Start each report with what it was timed from
proc report_header { path title } {
  set stream [open $path w]
  puts $stream "$title, $::mode mode, $::corner"
  puts $stream "Netlists: $::env(FLAT_NETLISTS)"
  puts $stream "Parasitics: $::env(FLAT_CHIP_SPEF), $::env(FLAT_CORE_SPEF) under $::core_instance"
  puts $stream "Constraints: $::env(FLAT_SDC), with the clock bounds of $::env(FLAT_CORE_SDC)"
  puts $stream ""
  close $stream
}

# Write setup and hold, worst paths of each path group first
set setup_report $out/${stem}_setup.rpt
report_header $setup_report "Setup"
report_worst_slack -max -digits 3 >> $setup_report
report_tns -max -digits 3 >> $setup_report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 3 >> $setup_report
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 >> $setup_report
puts "handoff_timing: wrote $setup_report"

set hold_report $out/${stem}_hold.rpt
report_header $hold_report "Hold"
report_worst_slack -min -digits 3 >> $hold_report
report_tns -min -digits 3 >> $hold_report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 3 >> $hold_report
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 >> $hold_report
puts "handoff_timing: wrote $hold_report"

# Find the worst path through a port
proc worst_path { direction port delay } {
  if { $direction eq "input" } {
    set paths [find_timing_paths -from $port -path_delay $delay -sort_by_slack]
  } else {
    set paths [find_timing_paths -to $port -path_delay $delay -sort_by_slack]
  }
  return [lindex $paths 0]
}

# Give the arrival at the pad and the slack of a path, and its clock there
proc path_figures { path direction } {
  if { $path eq "" } {
    return [list - - -]
  }
  set points [get_property $path points]
  set point [lindex $points [expr { $direction eq "input" ? 0 : "end" }]]
  set clock_name -
  catch { set clock_name [get_full_name [get_property $path [expr { $direction eq "input" ? "startpoint_clock" : "endpoint_clock" }]]] }
  return [list [format %.3f [get_property $point arrival]] [format %.3f [get_property $path slack]] $clock_name]
}

# Tabulate the budget of every pad
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set ports_report $out/${stem}_ports.rpt
report_header $ports_report "Port budgets at the pads"
set stream [open $ports_report a]
puts $stream "Arrival is at the pad, from the launching clock edge: the external delay of an input,"
puts $stream "the chip's clock-to-out of an output. Slack is against the constraints above."
puts $stream ""
puts $stream [format "%-14s %-9s %-13s %12s %12s %12s %12s" Port Direction Clock "Max arrival" "Setup slack" "Min arrival" "Hold slack"]
set data_ports {}
set untimed 0
foreach port [lsort -dictionary [lmap one [get_ports *] { get_full_name $one }]] {
  set direction [get_property [get_ports $port] direction]
  if { $port in $clock_ports } {
    puts $stream [format "%-14s %-9s %-13s %12s %12s %12s %12s" $port $direction clock - - - -]
    continue
  }
  lappend data_ports $port
  lassign [path_figures [worst_path $direction [get_ports $port] max] $direction] max_arrival setup clock
  lassign [path_figures [worst_path $direction [get_ports $port] min] $direction] min_arrival hold hold_clock
  if { $clock eq "-" } {
    set clock $hold_clock
  }
  if { $setup eq "-" && $hold eq "-" } {
    incr untimed
    set clock "no timed path"
  }
  puts $stream [format "%-14s %-9s %-13s %12s %12s %12s %12s" $port $direction $clock $max_arrival $setup $min_arrival $hold]
}
close $stream

# Add the worst setup and hold path of each clock at the pads
set inputs {}
foreach port $data_ports {
  if { [get_property [get_ports $port] direction] eq "input" } {
    lappend inputs $port
  }
}
if { [llength $inputs] } {
  report_checks -from [get_ports $inputs] -path_delay min_max -format full_clock_expanded -digits 3 >> $ports_report
}
report_checks -to [all_outputs] -path_delay min_max -format full_clock_expanded -digits 3 >> $ports_report
puts "handoff_timing: wrote $ports_report, $untimed data ports without a timed path"
puts "handoff_timing: DONE $mode $corner"
