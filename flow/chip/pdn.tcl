# Chip power grid

# Join core, cells and pads by name
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Ring in the gap between pads and core, VDD outside. It takes the 30 um
# between the pad cells and the rows. TopMetal1 carries the east and west
# sides, TopMetal2 the north and south. TopMetal2 lines wider than 5 um need
# 5 um of space where they run side by side for over 50 um (the kit's
# TM2.bR), so the TopMetal2 wires are 10.5 um wide and 5 um apart, which
# keeps the ring's outer edge where the 12 um wires 2 um apart had it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
define_pdn_grid -name chip -voltage_domains CORE
add_pdn_ring -grid chip -layers {TopMetal1 TopMetal2} -widths {12.0 10.5} -spacings {2.0 5.0} \
  -core_offsets {2.0 2.0} -starts_with GROUND

# Rails of the rows beside the core, fed from the ring's ends
add_pdn_stripe -grid chip -layer Metal1 -width 0.44 -followpins -extend_to_core_ring

# East-west straps over the core, fed from the ring's east and west sides.
# Eight pairs of 20 um keep the drop along them near 8 mV at 0.2 A a rail.
# Each pair lies in a band that the core's fill keeps free of TopMetal2
# (CHIP_STRAP_BANDS: layer, lower and upper edge of a band above the core's
# lower edge, pitch, count), so that the straps keep the kit's 3 um from
# the core's TopMetal2 fill (TM2Fil.c).
set strap_width 20.0
set strap_space 10.0
set bands [split [string trim $::env(CHIP_STRAP_BANDS)] :]
if { [llength $bands] != 5 } {
  error "CHIP_STRAP_BANDS is not LAYER:LOW:HIGH:PITCH:COUNT: $::env(CHIP_STRAP_BANDS)"
}
lassign $bands band_layer band_low band_high strap_pitch band_count
if { $band_layer != 134 } {
  error "CHIP_STRAP_BANDS names layer $band_layer, not TopMetal2 (134)"
}
if { abs(($band_high - $band_low) - (2 * $strap_width + $strap_space)) > 0.001 } {
  error "A band of CHIP_STRAP_BANDS is [expr { $band_high - $band_low }] um high, not one strap pair"
}
set core [$block findInst u_core]
set core_low [expr { [[$core getBBox] yMin] / double($dbu) }]
set core_high [expr { [[$core getBBox] yMax] / double($dbu) }]
set area_low [expr { [[$block getCoreArea] yMin] / double($dbu) }]
# The offset gives the first strap's centre line above the core area's edge
add_pdn_stripe -grid chip -layer TopMetal2 -width $strap_width -spacing $strap_space -pitch $strap_pitch \
  -offset [expr { $core_low + $band_low + $strap_width / 2 - $area_low }] -extend_to_core_ring

add_pdn_connect -grid chip -layers {Metal1 TopMetal1}
add_pdn_connect -grid chip -layers {TopMetal1 TopMetal2}

# Vias from the straps down to the core's TopMetal1 supply pins
define_pdn_grid -name core -macro -instances u_core -grid_over_boundary
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Build the grid, then join the ring to the supply pads
pdngen

# Check that every strap over the core lies in one of its bands, and that
# each band holds one pair
set top2_layer [[$block getTech] findLayer TopMetal2]
set held [lrepeat $band_count 0]
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [$box getTechLayer] != $top2_layer || [$box getWireShapeType] != "STRIPE" } {
        continue
      }
      set low [expr { [$box yMin] / double($dbu) - $core_low }]
      set high [expr { [$box yMax] / double($dbu) - $core_low }]
      if { [$box dx] < [$box dy] || $high <= 0 || $low >= $core_high - $core_low } {
        continue
      }
      set band [expr { int(floor(($low - $band_low + 0.001) / $strap_pitch)) }]
      set band_start [expr { $band_low + $band * $strap_pitch }]
      if { $band < 0 || $band >= $band_count || $low < $band_start - 0.001 ||
           $high > $band_start + ($band_high - $band_low) + 0.001 } {
        error [format "Strap of %s at %.3f to %.3f um above the core's edge lies outside the core's bands" \
          [$net getName] $low $high]
      }
      lset held $band [expr { [lindex $held $band] + 1 }]
    }
  }
}
if { [lsort -unique $held] != 2 } {
  error "The core's bands hold these numbers of straps, not two each: $held"
}
puts [format "Chip grid: %d strap pairs in the core's bands, every %.2f um from %.2f um above its edge" \
  $band_count $strap_pitch $band_low]
source [file join [file dirname [info script]] pad_joints.tcl]
pdngen -reset

# Check that pads, ring, straps and core pins form one net each
check_power_grid -net VDD
check_power_grid -net VSS
