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
# between the pad cells and the rows.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
define_pdn_grid -name chip -voltage_domains CORE
add_pdn_ring -grid chip -layers {TopMetal1 TopMetal2} -widths {12.0 12.0} -spacings {2.0 2.0} \
  -core_offsets {2.0 2.0} -starts_with GROUND

# Rails of the rows beside the core, fed from the ring's ends
add_pdn_stripe -grid chip -layer Metal1 -width 0.44 -followpins -extend_to_core_ring

# East-west straps over the core, fed from the ring's east and west sides.
# Eight pairs of 20 um keep the drop along them near 8 mV at 0.2 A a rail.
set core_height [expr { [[$block getCoreArea] dy] / double($dbu) }]
set strap_pitch [expr { 4.0 * floor($core_height / 8 / 4.0) }]
add_pdn_stripe -grid chip -layer TopMetal2 -width 20.0 -spacing 10.0 -pitch $strap_pitch \
  -offset [expr { $strap_pitch / 2 - 15.0 }] -extend_to_core_ring

add_pdn_connect -grid chip -layers {Metal1 TopMetal1}
add_pdn_connect -grid chip -layers {TopMetal1 TopMetal2}

# Vias from the straps down to the core's TopMetal1 supply pins
define_pdn_grid -name core -macro -instances u_core -grid_over_boundary
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Build the grid, then join the ring to the supply pads
pdngen
source [file join [file dirname [info script]] pad_joints.tcl]
pdngen -reset

# Check that pads, ring, straps and core pins form one net each
check_power_grid -net VDD
check_power_grid -net VSS
