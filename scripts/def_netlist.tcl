# Netlist from a routed DEF

# Read the layout
foreach lef $::env(NETLIST_LEFS) {
  read_lef $lef
}
puts "Reading $::env(NETLIST_DEF)"
read_def $::env(NETLIST_DEF)

# Leave out the cells that have no signal pins
# Fill, bond pads and corner cells would only add instances that no timer
# or simulator can use.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach pin [$master getMTerms] {
      if { [$pin getSigType] ni {POWER GROUND} } {
        incr signals
      }
    }
    if { $signals == 0 } {
      lappend physical [$master getName]
    }
  }
}

# Write the logical netlist
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
puts "Wrote $::env(NETLIST_OUT) without [llength $physical] physical cell types"
