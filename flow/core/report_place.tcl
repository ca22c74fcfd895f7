# Placement report

source $::env(SCRIPTS_DIR)/load.tcl
source [file dirname [info script]]/timing.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um { value } {
  return [expr { $value / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

# Report sizes
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr { [um [$core dx]] * [um [$core dy]] }]
puts [format "die  %.2f x %.2f um" [um [$die dx]] [um [$die dy]]]
puts [format "core %.2f x %.2f um, %.0f um2" [um [$core dx]] [um [$core dy]] $core_area]

# Sum cell and macro areas by unit
set macro_area 0.0
set cell_area 0.0
set units [dict create]
set unit_x [dict create]
set unit_y [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [$master getType] == "BLOCK" } {
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  if { [$master isFiller] || [$master getType] == "CORE_WELLTAP" } {
    continue
  }
  set cell_area [expr { $cell_area + $area }]
  set name [$inst getName]
  if { ![regexp {^([^.]+)\.} [string map {\\ {}} $name] -> unit] } {
    set unit "(top level)"
  }
  dict incr units $unit
  set box [$inst getBBox]
  dict lappend unit_x $unit [um [expr { ([$box xMin] + [$box xMax]) / 2 }]]
  dict lappend unit_y $unit [um [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Sum the free row area
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr { $row_area + [um [$box dx]] * [um [$box dy]] }]
}

puts [format "macros %.0f um2, standard cells %.0f um2" $macro_area $cell_area]
puts [format "utilization %.1f%% (cells and macros over the core)" [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]]
puts [format "placement density %.1f%% (cells over the rows left beside the macros)" [expr { 100.0 * $cell_area / $row_area }]]

# Report where each unit stands, as the median of its cells and the x
# range that holds the middle 80% of them
proc percentile { values fraction } {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr { int($fraction * ([llength $sorted] - 1)) }]]
}
puts "\ncells by unit, with their median x and y and the x range of the middle 80% in um"
foreach unit [lsort [dict keys $units]] {
  set xs [dict get $unit_x $unit]
  puts [format "  %-24s %6d  %7.1f %6.1f  %7.1f to %7.1f" $unit [dict get $units $unit] \
    [percentile $xs 0.5] [percentile [dict get $unit_y $unit] 0.5] [percentile $xs 0.1] [percentile $xs 0.9]]
}

# Summarize both corners before the tree
core_timing_report 3_place $::env(REPORTS_DIR)/3_place_timing.rpt

# Report setup at the slow corner
puts "\nsetup, slow corner"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_checks -path_delay max -corner slow -group_path_count 40 -format end -digits 3
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 3

# Report hold at the fast corner before the clock tree
puts "\nhold, fast corner (ideal clocks)"
report_worst_slack -min -digits 3

# Report electrical checks
report_check_types -max_slew -max_capacitance -max_fanout -violators
