# Late change on the routed core

source $::env(SCRIPTS_DIR)/load.tcl
source [file dirname [info script]]/timing.tcl
set reports $::env(CORE_REPORTS)

# Load the frozen routed layout with its extracted parasitics
core_load $::env(CORE_ECO_SOURCE) $::env(CORE_CTS_SDC)
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/7_late_before.spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
core_timing_report 7_late_before $reports/7_late_before_timing.rpt

# Note every cell's master, place and status, to find what the change touches
set db [ord::get_db]
set block [ord::get_db_block]
set before [dict create]
set status [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  dict set status [$inst getName] [$inst getPlacementStatus]
}

# Find a cell or a net by its name as the netlist spells it, brackets unescaped
proc find_inst { name } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string map {\\ {}} [$inst getName]] == $name } {
      return $inst
    }
  }
  utl::error FLW 950 "Late change: no cell $name"
}

proc add_cell { name master x y } {
  set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if { $cell == "NULL" } {
    utl::error FLW 951 "Late change: cannot add $name ($master)"
  }
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  lappend ::late_cells $cell
  return $cell
}

proc add_net { name } {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  lappend ::late_nets $net
  return $net
}

proc connect { cell pin net } {
  set iterm [$cell findITerm $pin]
  if { $iterm == "NULL" } {
    utl::error FLW 952 "Late change: [$cell getName] has no pin $pin"
  }
  $iterm connect $net
}

# Put a two-input gate between a flip-flop's D pin and the logic that drives it
proc gate_d_pin { flop_name master other_net } {
  set flop [find_inst $flop_name]
  set d_pin [$flop findITerm D]
  set old_net [$d_pin getNet]
  set location [$flop getLocation]
  incr ::late_count
  set gate [add_cell late_change_gate_$::late_count $master [lindex $location 0] [lindex $location 1]]
  set new_net [add_net late_change_d_$::late_count]
  $d_pin disconnect
  connect $gate A $old_net
  connect $gate B $other_net
  connect $gate X $new_net
  $d_pin connect $new_net
  utl::info FLW 953 "Late change: $master into D of $flop_name"
  return $gate
}

set ::late_cells {}
set ::late_nets {}
set ::late_count 0
remove_fillers
global_route -start_incremental

# Form the record write from the enables of the two level memories
# A level word is written in a cycle with its macro's A_MEN and A_WEN both
# high. Each pair is decoded beside its macro's pins, so that the enables,
# which must keep the macro's slew limit, carry no long branch.
set anchor [[find_inst {u_stack_fetch.slot_busy[0]$_DFFE_PN0P_}] getLocation]
set write [add_net late_change_record_write]
set write_n [add_net late_change_record_write_n]
set decode [add_cell late_change_decode sg13g2_nand2_2 {*}$anchor]
foreach bank {0 1} pin {A B} {
  set ram [find_inst "u_stack_fetch.u_level_ram$bank.u_macro"]
  set enable [$ram findITerm A_MEN]
  set pin_box [$enable getBBox]
  set bank_n [add_net late_change_write_bank${bank}_n]
  set gate [add_cell late_change_write_bank$bank sg13g2_nand2_2 [$pin_box xMin] [$pin_box yMin]]
  connect $gate A [$enable getNet]
  connect $gate B [[$ram findITerm A_WEN] getNet]
  connect $gate Y $bank_n
  connect $decode $pin $bank_n
}
connect $decode Y $write
set invert [add_cell late_change_invert sg13g2_inv_2 {*}$anchor]
connect $invert A $write
connect $invert Y $write_n

# Carry the inverted write to the output unit's sweep registers, in two
# branches that keep the fanout limit of 8
set sweep_anchor [[find_inst {u_output.sweep_active$_DFFE_PN1P_}] getLocation]
set write_n_far [add_net late_change_record_write_n_far]
set repeat [add_cell late_change_repeat sg13g2_buf_2 {*}$sweep_anchor]
connect $repeat A $write_n
connect $repeat X $write_n_far
set write_n_near [add_net late_change_record_write_n_near]
set repeat_near [add_cell late_change_repeat_near sg13g2_buf_2 {*}$sweep_anchor]
connect $repeat_near A $write_n
connect $repeat_near X $write_n_near
set write_far [add_net late_change_record_write_far]
set invert_far [add_cell late_change_invert_far sg13g2_inv_1 {*}$sweep_anchor]
connect $invert_far A $write_n_near
connect $invert_far Y $write_far

# Restart the cache clear sweep and force a miss on a record write
# The sweep's active flag resets to 1, so synthesis keeps it inverted in a
# flop that resets to 0: a write clears that flop.
gate_d_pin {u_output.sweep_active$_DFFE_PN1P_} sg13g2_and2_1 $write_n_near
gate_d_pin {u_output.lookup_stage_forced[0]$_DFF_P_} sg13g2_or2_1 $write_far
for {set bit 0} {$bit < 8} {incr bit} {
  gate_d_pin "u_output.sweep_index\[$bit\]\$_DFFE_PN0P_" sg13g2_and2_1 $write_n_far
}

# Drop the pending fill
gate_d_pin {u_output.fill_pending$_DFFE_PN0P_} sg13g2_and2_1 $write_n_near

# Clear the flat flag of every busy slot
for {set slot 0} {$slot < 6} {incr slot} {
  set busy [find_inst "u_stack_fetch.slot_busy\[$slot\]\$_DFFE_PN0P_"]
  set location [$busy getLocation]
  set keep [add_net late_change_keep_flat_$slot]
  set clear [add_cell late_change_clear_flat_$slot sg13g2_nand2_1 {*}$location]
  connect $clear A $write
  connect $clear B [[$busy findITerm Q] getNet]
  connect $clear Y $keep
  gate_d_pin "u_stack_fetch.slot_flat\[$slot\]\$_DFFE_PP_" sg13g2_and2_1 $keep
}
global_connect
utl::info FLW 954 "Late change: [llength $::late_cells] cells and [llength $::late_nets] nets added."

# Legalize the new cells alone
# The other cells are locked, so that only the new ones move into free sites.
foreach inst [$block getInsts] {
  if { [lsearch -exact $::late_cells $inst] < 0 } {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $status $name] } {
    $inst setPlacementStatus [dict get $status $name]
  }
}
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
foreach flop_net [dict values $touched] {
  set wire [$flop_net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
utl::info FLW 955 "Late change: [dict size $touched] nets to route again."

# Route the touched nets
detailed_route -output_drc $reports/7_late_drc.rpt -verbose 1
if { [check_antennas] > 0 } {
  repair_antennas sg13g2_antennanp -ratio_margin 30
  detailed_route -output_drc $reports/7_late_drc.rpt -verbose 1
}

# Fill and join the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Report timing on the extracted wires
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/7_late_after.spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
core_timing_report 7_late_after $reports/7_late_after_timing.rpt

# Write the database for the flow's final report and GDS
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
