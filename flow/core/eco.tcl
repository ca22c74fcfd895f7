# Timing ECO on the routed core

source $::env(SCRIPTS_DIR)/load.tcl
source [file dirname [info script]]/timing.tcl
set reports $::env(CORE_REPORTS)

# Extract the layout and read each corner's parasitics
# Each corner gets its own rules where the variant gives them.
proc eco_extract { stage } {
  if { [info exists ::env(CORE_RC_RULES)] && $::env(CORE_RC_RULES) != "" } {
    foreach {corner rules} $::env(CORE_RC_RULES) {
      if { $corner == "typ" } {
        continue
      }
      extract_parasitics -ext_model_file $rules
      set spef $::env(RESULTS_DIR)/${stage}_$corner.spef
      write_spef $spef
      read_spef -corner $corner $spef
    }
  } else {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RESULTS_DIR)/$stage.spef
    write_spef $spef
    foreach corner {slow fast} {
      read_spef -corner $corner $spef
    }
  }
}

# Note every cell's master and place, to find what a round changes
proc eco_cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $cells
}

# Unroute every net whose pins were added, resized or moved, and route them
proc eco_route { before } {
  set touched [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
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
  if { [dict size $touched] == 0 } {
    utl::info FLW 941 "ECO: no cell changed, so the routes stand."
    return
  }
  detailed_route -output_drc $::env(CORE_REPORTS)/7_eco_drc.rpt -verbose 1
  if { [check_antennas] > 0 } {
    repair_antennas sg13g2_antennanp -ratio_margin 30
    detailed_route -output_drc $::env(CORE_REPORTS)/7_eco_drc.rpt -verbose 1
  }
}

# Load the routed layout with its extracted parasitics
core_load $::env(CORE_ECO_SOURCE) $::env(CORE_CTS_SDC)
eco_extract 7_eco_before
core_timing_report 7_eco_before $reports/7_eco_before_timing.rpt
remove_fillers

# Shrink the hold delays named by the variant on tester inputs
# The shift-mode repair after the clock tree works on placement estimates,
# and on some inputs it leaves far more delay than any mode needs. That
# delay lies on the input's functional bound to its chain's first flop.
set before [eco_cells]
global_route -start_incremental
if { [info exists ::env(CORE_ECO_INPUT_DELAYS)] } {
  foreach {port_name master_name} $::env(CORE_ECO_INPUT_DELAYS) {
    set port [[ord::get_db_block] findBTerm $port_name]
    if { $port == "NULL" } {
      utl::error FLW 942 "ECO: no port $port_name"
    }
    set resized 0
    foreach iterm [[$port getNet] getITerms] {
      set inst [$iterm getInst]
      if { [string match sg13g2_dlygate* [[$inst getMaster] getName]] } {
        utl::info FLW 943 "ECO: [$inst getName] on $port_name from [[$inst getMaster] getName] to $master_name"
        $inst swapMaster [[ord::get_db] findMaster $master_name]
        incr resized
      }
    }
    # A layout whose repair left no delay cell on the port has none to shrink
    if { $resized == 0 } {
      utl::info FLW 944 "ECO: no delay cell on $port_name, none shrunk"
    }
  }
}

# Repair setup and hold on the extracted wires, in two rounds
# A round's new routes can add load that its repair did not see, so the
# second round repairs once more on the routes of the first.
foreach round {1 2} {
  if { $round > 1 } {
    eco_extract 7_eco_round$round
    core_timing_report 7_eco_round$round $reports/7_eco_round${round}_timing.rpt
    set before [eco_cells]
    global_route -start_incremental
  }
  repair_timing_helper
  detailed_placement
  check_placement -verbose
  eco_route $before
}

# Fill and join the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Write the database for the flow's final report and GDS
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
