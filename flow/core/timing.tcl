# Timing summary by corner

# Sum the slack of every failing endpoint and find the worst one
proc corner_slack { corner delay } {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack -group_path_count 1] {
    set slack [get_property $path slack]
    if { $worst == "" || $slack < $worst } {
      set worst $slack
    }
  }
  set total 0.0
  set count 0
  foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1000000 \
                  -endpoint_path_count 1 -slack_max 0.0] {
    set total [expr { $total + [get_property $path slack] }]
    incr count
  }
  return [list $worst $total $count]
}

# Write setup and hold at both corners, with the worst paths, to a report
# and one summary line per corner to the log
proc core_timing_report { stage report } {
  set channel [open $report w]
  foreach corner {slow fast} {
    lassign [corner_slack $corner max] setup_worst setup_total setup_count
    lassign [corner_slack $corner min] hold_worst hold_total hold_count
    set line [format "%s %s: setup WNS %.3f TNS %.3f (%d endpoints), hold WNS %.3f TNS %.3f (%d endpoints)" \
      $stage $corner $setup_worst $setup_total $setup_count $hold_worst $hold_total $hold_count]
    puts $line
    puts $channel $line
  }
  close $channel

  # Append the worst endpoints and paths
  foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -group_path_count 20 -format end -digits 3 >> $report
    report_checks -path_delay min -corner $corner -group_path_count 20 -format end -digits 3 >> $report
  }
  report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $report
  report_checks -path_delay min -corner fast -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $report
  report_clock_latency -digits 3 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  puts "Wrote $report"
}

# Load a saved stage with the flow's libraries and a constraints file of
# our own, with the clock tree built
proc core_load { odb sdc } {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $odb
  set ::clock_tree_built 1
  read_sdc $sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
}
