# Pad ring

source [file join [file dirname [info script]] pad_order.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sealring_offset 70.0
set bondpad_size 70.0
set pad_length 180.0

# Join the pads' supplies by name
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# Check the order against the netlist
set order [read_pad_order $::env(CHIP_PAD_ORDER)]
set listed {}
dict for {side names} $order {
  foreach name $names {
    if { [$block findInst $name] == "NULL" } {
      error "Pad $name on the $side side is not in the netlist."
    }
    if { [dict exists $listed $name] } {
      error "Pad $name is listed twice."
    }
    dict set listed $name $side
  }
}
foreach inst [$block getInsts] {
  if { [string match "sg13g2_IOPad*" [[$inst getMaster] getName]] && ![dict exists $listed [$inst getName]] } {
    error "Pad [$inst getName] has no side in the pad order."
  }
}
puts "Pad ring: [dict size $listed] pads, north [llength [dict get $order north]],\
 south [llength [dict get $order south]], east [llength [dict get $order east]],\
 west [llength [dict get $order west]]"

# Build the pad rows inside the seal ring and bond pads
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
  -corner_site sg13g2_cornerSite -offset [expr { $sealring_offset + $bondpad_size }]

# Spread each side's pads at an even pitch on the 1 um site grid, centred
# on the side. The gap between neighbours always takes an I/O filler, as
# some supply pads break the kit's rules where they abut another pad.
set die [$block getDieArea]
set ring_start [expr { $sealring_offset + $bondpad_size + $pad_length }]
foreach {side row} {north IO_NORTH south IO_SOUTH east IO_EAST west IO_WEST} {
  set names [dict get $order $side]
  set count [llength $names]
  if { $count == 0 } {
    continue
  }
  if { $side == "north" || $side == "south" } {
    set length [expr { [$die dx] / double($dbu) - 2 * $ring_start }]
  } else {
    set length [expr { [$die dy] / double($dbu) - 2 * $ring_start }]
  }
  set master [[[$block findInst [lindex $names 0]] getMaster] getWidth]
  set pad_width [expr { $master / double($dbu) }]
  set pitch [expr { floor($length / $count) }]
  if { $pitch < $pad_width + 1.0 } {
    error "The $side side holds $count pads at a pitch of $pitch um, too few for a filler between them."
  }
  set first [expr { $ring_start + floor(($length - $count * $pitch + $pitch - $pad_width) / 2.0) }]
  puts [format "Pad ring: %s side, %d pads at a pitch of %.0f um from %.0f um" $side $count $pitch $first]
  set index 0
  foreach name $names {
    place_pad -row $row -location [expr { $first + $index * $pitch }] $name
    incr index
  }
}

# Close the ring with corners and fillers
place_corners sg13g2_Corner
set fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_SOUTH IO_EAST IO_WEST} {
  place_io_fill -row $row {*}$fillers
}
connect_by_abutment

# Put a bond pad over each pad's outer pin
set pads {}
foreach name [dict keys $listed] {
  lappend pads [$block findInst $name]
}
place_bondpad -bond bondpad_70x70 -offset [list 5.0 [expr { -$bondpad_size }]] $pads

remove_io_rows
global_connect
