# Core placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block findInst u_core]
if { $core == "NULL" } {
  error "The netlist has no u_core."
}

# Centre the core in the die. Snap it to the Metal2 and Metal3 track
# pitches, so that its pins stay on the chip's tracks.
set die [$block getDieArea]
set master [$core getMaster]
set x_step [expr { round(0.48 * $dbu) }]
set y_step [expr { round(0.42 * $dbu) }]
set x [expr { (([$die dx] - [$master getWidth]) / 2 / $x_step) * $x_step }]
set y [expr { (([$die dy] - [$master getHeight]) / 2 / $y_step) * $y_step }]
place_macro -macro_name u_core -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
  -orientation R0 -exact
puts [format "Core: u_core at (%.2f, %.2f), %.2f x %.2f um" [expr { $x / double($dbu) }] \
  [expr { $y / double($dbu) }] [expr { [$master getWidth] / double($dbu) }] \
  [expr { [$master getHeight] / double($dbu) }]]

# Check that the core leaves the pad-to-core gap free
set core_area [$block getCoreArea]
set box [$core getBBox]
if { [$box xMin] < [$core_area xMin] || [$box yMin] < [$core_area yMin] ||
     [$box xMax] > [$core_area xMax] || [$box yMax] > [$core_area yMax] } {
  error "u_core reaches outside the core area."
}
