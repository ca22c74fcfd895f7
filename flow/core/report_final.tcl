# Final parasitics and report

source $::env(SCRIPTS_DIR)/load.tcl
source [file dirname [info script]]/timing.tcl

# Load the final layout with the constraints of one mode
set mode $::env(CORE_REPORT_MODE)
core_load $::env(RESULTS_DIR)/6_final.odb $::env(CORE_REPORT_SDC)

if { $mode == "func" } {
  # Count antenna violations and router markers
  # The router checks the final wires afresh, and its report must exist.
  # Both run ahead of extraction, which drops the router's patches.
  set antennas [check_antennas -report_file $::env(CORE_REPORTS)/6_final_antennas.rpt]
  set drc_report $::env(CORE_REPORTS)/6_final_drc.rpt
  file delete -force $drc_report
  detailed_route -check_only -output_drc $drc_report
  if { ![file exists $drc_report] } {
    error "The route check wrote no report."
  }
  set channel [open $drc_report]
  set markers [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  utl::info FLW 930 "Final: $antennas antenna violations, $markers router DRC markers."

  # Extract and write the parasitics of each corner
  # The platform's rules hold one model. Without rules of each corner, every
  # corner gets that one extraction.
  if { [info exists ::env(CORE_RC_RULES)] && $::env(CORE_RC_RULES) != "" } {
    foreach {corner rules} $::env(CORE_RC_RULES) {
      extract_parasitics -ext_model_file $rules
      write_spef $::env(RESULTS_DIR)/6_final_$corner.spef
      utl::info FLW 932 "Final: $corner parasitics extracted with [file tail $rules]."
    }
  } else {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    foreach corner {slow typ fast} {
      write_spef $::env(RESULTS_DIR)/6_final_$corner.spef
    }
  }
}
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final_$corner.spef
}

# Report timing
set report $::env(CORE_REPORTS)/6_final_${mode}_timing.rpt
core_timing_report "6_final $mode" $report
report_clock_skew -digits 3 >> $report
if { $mode == "func" } {
  # Report area and utilization
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr { [$core dx] * double([$core dy]) / $dbu / $dbu }]
  set macro_area 0.0
  set cell_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr { [$master getWidth] * double([$master getHeight]) / $dbu / $dbu }]
    if { [$master getType] == "BLOCK" } {
      set macro_area [expr { $macro_area + $area }]
    } elseif { ![$master isFiller] && [$master getType] != "CORE_WELLTAP" } {
      set cell_area [expr { $cell_area + $area }]
      incr cells
    }
  }
  utl::info FLW 931 [format "Final: %d cells of %.0f um2, macros %.0f um2, core %.0f um2, utilization %.1f%%" \
    $cells $cell_area $macro_area $core_area [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]]
}
