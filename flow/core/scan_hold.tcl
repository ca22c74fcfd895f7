# Scan placeholders

# Keep the chain tail buffers through buffer removal
# They are tied low until the chains are stitched, so any cleanup would
# otherwise take them out together with the scan output path.
set tails {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match "*u_scan_out?u_tail_*" [$inst getName]] } {
    $inst setDoNotTouch 1
    lappend tails [$inst getName]
  }
}
if { [llength $tails] != 8 } {
  error "expected 8 scan chain tail buffers, found [llength $tails]"
}
utl::info FLW 905 "Scan placeholders held: [llength $tails] tail buffers."
