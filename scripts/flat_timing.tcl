# Flat timing of chip and core

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set core_instance $::env(FLAT_CORE_INSTANCE)
puts "flat_timing: $mode at $corner"

# Read the libraries of the corner
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# Link the chip with the core netlist below it
foreach netlist $::env(FLAT_NETLISTS) {
  puts "flat_timing: netlist $netlist"
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)

# Read each level's parasitics, the core's under its instance
# The chip's go first. Read the other way round, the nets that cross the
# core's pins keep only their chip part.
puts "flat_timing: chip parasitics $::env(FLAT_CHIP_SPEF)"
read_spef $::env(FLAT_CHIP_SPEF)
puts "flat_timing: core parasitics $::env(FLAT_CORE_SPEF)"
read_spef -path $core_instance $::env(FLAT_CORE_SPEF)

# Count the drivers of loaded nets left without parasitics
# A chip port joins its pad through the bond pad alone, with no routed wire
# to extract, and an unused SRAM output drives nothing.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set ports 0
set unloaded 0
set missing {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  if {[llength [get_ports -quiet $name]]} {
    incr ports
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1 && ![llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]]} {
    incr unloaded
    continue
  }
  lappend missing $name
}
puts "flat_timing: without parasitics: $ports chip ports, $unloaded unloaded drivers, [llength $missing] loaded drivers"
foreach name [lrange $missing 0 9] {
  puts "flat_timing: no parasitics on $name"
}

# Read the chip constraints with the clock trees built
set ::clock_tree_built 1
puts "flat_timing: constraints $::env(FLAT_SDC)"
read_sdc $::env(FLAT_SDC)

# Take the core's bounds between its clocks
# These exceptions name clocks only, which keep their names at the chip,
# so they hold as written once the core's registers are timed flat.
set taken 0
if {$::env(FLAT_CORE_SDC) ne ""} {
  set stream [open $::env(FLAT_CORE_SDC) r]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*set_(max_delay|false_path)\s.*-from \[get_clocks \w+\] -to \[get_clocks \w+\]\s*$} $line]} {
      eval $line
      incr taken
    }
  }
  close $stream
}
puts "flat_timing: $taken clock crossing bounds from $::env(FLAT_CORE_SDC)"

# Report the worst paths and slacks
report_checks -path_delay max -format full_clock_expanded -digits 3 -fields {slew cap fanout}
report_checks -path_delay min -format full_clock_expanded -digits 3 -fields {slew cap fanout}
report_tns -digits 3
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "flat_timing: RESULT %s %s setup %.3f hold %.3f unannotated %d" $mode $corner $setup $hold [llength $missing]]
