# Lane fences off, spare clusters, scan enable tree

# Take the lane fences away
# Repair and the clock tree add cells that join no group, and the placer
# would keep them out of the fences.
set block [ord::get_db_block]
set fences 0
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
  incr fences
}
utl::info FLW 914 "Lane fences removed: $fences."

# Gather the spare clusters that the placer has spread
set ::spare_gather 1
source $::env(CORE_FLOW_DIR)/spares.tcl

source $::env(CORE_SCRIPTS)/scan_enable.tcl
