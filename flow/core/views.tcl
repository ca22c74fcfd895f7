# Hand-off views for one corner

source $::env(SCRIPTS_DIR)/load.tcl
source [file dirname [info script]]/timing.tcl
set corner $::env(CORE_VIEW_CORNER)
set view $::env(CORE_VIEW_NAME)

# Load the final layout with this corner's libraries alone, and the
# constraints without the port drivers
# With several corners loaded, every view gets the slow corner's
# clock-to-output, which hides hold misses at the chip level. A driving
# cell on the clock ports would be counted into every arc of the model.
core_load $::env(RESULTS_DIR)/6_final.odb $::env(CORE_VIEWS_SDC)
read_spef $::env(RESULTS_DIR)/6_final_$corner.spef

# Write the timing view and, once, the abstract
write_timing_model -corner $corner -library_name ${view} $::env(RESULTS_DIR)/${view}.lib
puts "Wrote ${view}.lib"
# Keep the true shapes near the edge: a blanket obstruction reached 0.63 um past the
# boundary and covered the pins, so the chip's wires to them shorted against it.
if { $view == "fsc_core_slow" } {
  write_abstract_lef -edge_detail 3 $::env(RESULTS_DIR)/fsc_core.lef
  puts "Wrote fsc_core.lef"
}
