# Timing ECO on the routed core

source $::env(SCRIPTS_DIR)/load.tcl
source [file dirname [info script]]/timing.tcl
set reports $::env(CORE_REPORTS)

# Load the routed layout with its extracted parasitics
core_load $::env(CORE_ECO_SOURCE) $::env(CORE_CTS_SDC)
# Extract each corner with its own rules where the variant gives them
if { [info exists ::env(CORE_RC_RULES)] && $::env(CORE_RC_RULES) != "" } {
  foreach {corner rules} $::env(CORE_RC_RULES) {
    if { $corner == "typ" } {
      continue
    }
    extract_parasitics -ext_model_file $rules
    set spef $::env(RESULTS_DIR)/7_eco_before_$corner.spef
    write_spef $spef
    read_spef -corner $corner $spef
  }
} else {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/7_eco_before.spef
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
core_timing_report 7_eco_before $reports/7_eco_before_timing.rpt

# Note every cell's master and place, to find what the repair changes
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair setup and hold on the extracted wires
remove_fillers
global_route -start_incremental
repair_timing_helper
detailed_placement
check_placement -verbose

# Unroute every net whose pins were added, resized or moved
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if { [dict exists $before $name] && [dict get $before $name] == $now } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
utl::info FLW 940 "ECO: [dict size $touched] nets to route again."

# Route the touched nets, or skip the router when nothing changed
if { [dict size $touched] > 0 } {
  detailed_route -output_drc $reports/7_eco_drc.rpt -verbose 1
  if { [check_antennas] > 0 } {
    repair_antennas sg13g2_antennanp -ratio_margin 30
    detailed_route -output_drc $reports/7_eco_drc.rpt -verbose 1
  }
} else {
  utl::info FLW 941 "ECO: no cell changed, so the routes stand."
}

# Fill and join the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Write the database for the flow's final report and GDS
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
