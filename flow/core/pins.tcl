# Pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find a placed macro by its wrapper instance name
proc macro_box { wrapper } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getType] == "BLOCK"
         && [string match "*${wrapper}?u_macro" [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    error "expected one macro under $wrapper, found [llength $found]"
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [[lindex $found 0] getBBox]
  return [list [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] \
               [expr { [$box xMax] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]]
}

# List port names by pattern
proc port_names { patterns } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        lappend names $name
        break
      }
    }
  }
  return $names
}

# Keep a pin this far from a macro corner
set clearance 5.0

# Put the host link in the south pin channel
set south_llx [expr { [lindex [macro_box u_edge_ram1] 2] + $clearance }]
set south_urx [expr { [lindex [macro_box u_host_fifo] 0] - $clearance }]
set host_pins [port_names {host_clk host_valid host_data* host_ready}]
set_io_pin_constraint -pin_names $host_pins -region [format "bottom:%.2f-%.2f" $south_llx $south_urx]

# Put the engine video in the north pin channel
set north_llx [expr { [lindex [macro_box u_image_ram1] 2] + $clearance }]
set north_urx [expr { [lindex [macro_box u_out_fifo] 0] - $clearance }]
set engine_pins [port_names {eng_clk eng_stall eng_valid eng_sol eng_data*}]
set_io_pin_constraint -pin_names $engine_pins -region [format "top:%.2f-%.2f" $north_llx $north_urx]

# Keep the short-edge pins inside the logic band
set band_lly [expr { max([lindex [macro_box u_edge_ram0] 3], [lindex [macro_box u_cache_ram] 3]) + $clearance }]
set band_ury [expr { min([lindex [macro_box u_image_ram0] 1], [lindex [macro_box u_level_ram1] 1]) - $clearance }]
set band [format "%.2f-%.2f" $band_lly $band_ury]

# Put clock, reset and test on the west edge
set west_pins [port_names {clk rst_n test_mode scan_en}]
set_io_pin_constraint -pin_names $west_pins -region left:$band

# Put the configuration ring on the east edge
set east_pins [port_names {ring_clk ring_en ring_in ring_out}]
set_io_pin_constraint -pin_names $east_pins -region right:$band

# Check that every port has a side
set placed [llength [concat $host_pins $engine_pins $west_pins $east_pins]]
set ports 0
foreach bterm [$block getBTerms] {
  if { [lsearch {POWER GROUND} [$bterm getSigType]] < 0 } {
    incr ports
  }
}
if { $placed != $ports } {
  error "pin constraints cover $placed of $ports ports"
}
utl::info FLW 904 "Pin constraints: [llength $host_pins] south, [llength $engine_pins] north, [llength $west_pins] west, [llength $east_pins] east."
