# Core size from the synthesized area

source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_synth.odb 1_synth.sdc

# Set the plan's figures
# The die keeps the package's 2.5:1, and the pad ring with the chip's core
# ring takes 360 um on each side of the core.
set target_utilization 0.52
set aspect 2.5
set ring 360.0
set site_width 0.48
set row_height 3.78

# Fit the south macro row: three 256x48, the host FIFO and the cache, the
# 150 um pin channel and three channels of 40 um
set min_width 3178.91

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the buffers out as the floorplan does
remove_buffers

# Sum areas and count flops
set macro_area 0.0
set cell_area 0.0
set flops 0
set scan_growth 0.0
set units [dict create]
set db [ord::get_db]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  if { [$master getType] == "BLOCK" } {
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  set cell_area [expr { $cell_area + $area }]
  set name [$inst getName]
  if { [regexp {^([^.]+)\.} [string map {\\ {}} $name] -> unit] } {
    dict incr units $unit
  } else {
    dict incr units "(top level)"
  }
  if { [regexp {^sg13g2_(dfrbpq?_[12])$} [$master getName] -> base] } {
    incr flops
    set twin [$db findMaster sg13g2_s$base]
    set scan_growth [expr { $scan_growth + ([$twin getWidth] - [$master getWidth]) * [$master getHeight] / double($dbu * $dbu) }]
  }
}

# Solve for the core: (w + 2 ring) = aspect (h + 2 ring) and w h = area
set logic_area [expr { $cell_area + $scan_growth }]
set core_area [expr { ($logic_area + $macro_area) / $target_utilization }]
set b [expr { 2 * $ring * ($aspect - 1) }]
set height [expr { (-$b + sqrt($b * $b + 4 * $aspect * $core_area)) / (2 * $aspect) }]
set width [expr { $core_area / $height }]
set width [expr { max($width, $min_width) }]
set width [expr { ceil($width / $site_width) * $site_width }]
set height [expr { ceil($core_area / $width / $row_height) * $row_height }]

set lines {}
lappend lines [format "standard cell area %.0f um2 after buffer removal" $cell_area]
lappend lines [format "flops %d, scan adds %.0f um2" $flops $scan_growth]
lappend lines [format "logic %.0f um2, macros %.0f um2" $logic_area $macro_area]
lappend lines [format "core area at %.0f%%: %.0f um2" [expr { 100 * $target_utilization }] $core_area]
lappend lines [format "core %.2f x %.2f um, die of the chip %.0f x %.0f um" $width $height \
  [expr { $width + 2 * $ring }] [expr { $height + 2 * $ring }]]
lappend lines [format "utilization at that core %.1f%%" \
  [expr { 100.0 * ($logic_area + $macro_area) / ($width * $height) }]]
lappend lines "DIE_AREA = 0 0 [format %.2f $width] [format %.2f $height]"

lappend lines "" "cells by unit"
set total 0
foreach unit [lsort [dict keys $units]] {
  lappend lines [format "  %-24s %6d" $unit [dict get $units $unit]]
  incr total [dict get $units $unit]
}
lappend lines [format "  %-24s %6d" total $total]

# Print and keep the figures
puts [join $lines \n]
if { [info exists ::env(CORE_SIZE_REPORT)] } {
  set channel [open $::env(CORE_SIZE_REPORT) w]
  puts $channel [join $lines \n]
  close $channel
  puts "Wrote $::env(CORE_SIZE_REPORT)"
}
