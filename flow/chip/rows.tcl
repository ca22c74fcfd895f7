# Rows round the core

# Keep rows only in the gap between the power ring and the core, on all
# four sides. The router's cut_rows drops every row that spans the core's
# width, even those clear of it, so the rows are cut here by hand.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block findInst u_core]
# The core's edge cells and memories bring n-wells and buried n-layer to its
# outline, and the kit wants 1.8 um of p-well between n-wells and 3.2 um
# between buried n-layers, so the rows stop 4 um short of the core.
set halo [expr { round(4.0 * $dbu) }]
set min_width [expr { round(5.0 * $dbu) }]
set box [$core getBBox]
set keep_out [list [expr { [$box xMin] - $halo }] [expr { [$box yMin] - $halo }] \
  [expr { [$box xMax] + $halo }] [expr { [$box yMax] + $halo }]]
lassign $keep_out keep_x1 keep_y1 keep_x2 keep_y2

set pieces {}
foreach row [$block getRows] {
  set site [$row getSite]
  set site_width [$site getWidth]
  set row_box [$row getBBox]
  set spans [list [list [$row_box xMin] [$row_box xMax]]]
  if { [$row_box yMax] > $keep_y1 && [$row_box yMin] < $keep_y2 } {
    set left_end [expr { [$row_box xMin] + ($keep_x1 - [$row_box xMin]) / $site_width * $site_width }]
    set right_start [expr { [$row_box xMin] + ($keep_x2 - [$row_box xMin] + $site_width - 1) / $site_width * $site_width }]
    set spans [list [list [$row_box xMin] $left_end] [list $right_start [$row_box xMax]]]
  }
  foreach span $spans {
    lassign $span x1 x2
    if { $x2 - $x1 >= $min_width } {
      lappend pieces [list $site $x1 [$row_box yMin] [$row getOrient] [expr { ($x2 - $x1) / $site_width }]]
    }
  }
}
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}

# Make the pieces again
set index 0
foreach piece $pieces {
  lassign $piece site x y orient sites
  odb::dbRow_create $block ROW_[incr index] $site $x $y $orient HORIZONTAL $sites [$site getWidth]
}
puts "Rows: $index rows beside the core"
