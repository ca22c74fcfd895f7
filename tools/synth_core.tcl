# Core synthesis script

# Take the flow's variables
set top          $::env(DESIGN_NAME)
set rtl_files    $::env(VERILOG_FILES)
set sdc_file     $::env(SDC_FILE)
set netlist_file $::env(RESULTS_DIR)/1_2_yosys.v
set report_dir   $::env(REPORTS_DIR)
file mkdir $::env(RESULTS_DIR) $report_dir
puts "Synthesizing $top from [llength $rtl_files] files with $sdc_file"

# Read libraries, standard cells first for the units
set_thread_count $::env(NUM_CORES)
read_liberty {*}$::env(SLOW_LIB_FILES)
read_lef $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)

# Bar the platform's cells and the pad cells
set_dont_use -quiet [concat $::env(DONT_USE_CELLS) sg13g2_IOPad*]
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# Keep every register of the RTL under its own name and polarity
# The equivalence and scan steps pair flops by name, and constant or equal
# registers from reset would otherwise be dropped or merged.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Optimize across module borders but group the cells by module, so every
# flat instance name begins with its unit's path
set_keep_hierarchy -all -across

# Read the RTL
read_rtl -top $top {*}$rtl_files

# Let the constraints source their helpers from where they lie
set sdc_dir [file dirname $sdc_file]
set sdc_text [read [set channel [open $sdc_file]]]
close $channel
if { [regexp -line {^\s*source\s+(\S+)} $sdc_text -> helper] } {
  set sdc_dir [file dirname $helper]
}
read_sdc -read_dir $sdc_dir $sdc_file

# Keep the inner stages for the equivalence check, replacing any older ones
set stages_dir $::env(RESULTS_DIR)/synth_stages
file delete -force $stages_dir

# Build and write, with the constraints beside the netlist as the flow expects
synthesize -stages $stages_dir
write_netlist -flat -paths $netlist_file
file copy -force $sdc_file $::env(RESULTS_DIR)/1_2_yosys.sdc

# Report
report_results > $report_dir/synth_results.rpt
report_cell_usage -flat > $report_dir/synth_cells.rpt
report_design_area > $report_dir/synth_area.rpt
report_checks -path_count 10 > $report_dir/synth_paths.rpt
report_estimate > $report_dir/synth_estimate.rpt
puts "Synthesis of $top written to $netlist_file"
