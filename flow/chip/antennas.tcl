# Antenna diodes at the core's edge

read_db $::env(CHIP_IN_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set diode_master [$db findMaster sg13g2_antennanp]
if { $diode_master == "NULL" } {
  error "The libraries have no sg13g2_antennanp."
}
set core [$block findInst u_core]
if { $core == "NULL" } {
  error "The design has no u_core."
}

# Return the centre of an instance pin
proc pin_centre { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Return the row site nearest to a point as {x y orient}
proc nearest_site { x y } {
  global block
  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set left [expr { [$box xMin] + (max($x, [$box xMin]) - [$box xMin]) / $site_width * $site_width }]
    set left [expr { min($left, [$box xMax] - 3 * $site_width) }]
    set dx [expr { abs($left - $x) }]
    set dy [expr { abs(([$box yMin] + [$box yMax]) / 2 - $y) }]
    set distance [expr { $dx + $dy }]
    if { $best == {} || $distance < [lindex $best 0] } {
      set best [list $distance $left [$box yMin] [$row getOrient]]
    }
  }
  if { $best == {} } {
    error "The design has no rows for the antenna diodes."
  }
  return [lrange $best 1 end]
}

# Find where the core's nets need protection. The core's abstract has no
# gate areas, so the diodes go by pin direction: one beside each input pin
# of the core, and one beside each gate that a core output drives.
set targets {}
foreach iterm [$core getITerms] {
  set net [$iterm getNet]
  if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
    continue
  }
  switch [$iterm getIoType] {
    INPUT {
      lappend targets [list $net [pin_centre $iterm] "core pin [[$iterm getMTerm] getName]"]
    }
    OUTPUT {
      set loads 0
      foreach load [$net getITerms] {
        if { [$load getInst] == $core || [$load getIoType] != "INPUT" } {
          continue
        }
        lappend targets [list $net [pin_centre $load] "[[$load getInst] getName]/[[$load getMTerm] getName]"]
        incr loads
      }
      if { $loads == 0 } {
        puts "Antennas: core output [[$iterm getMTerm] getName] drives no gate"
      }
    }
  }
}

# Place a diode at the nearest row site to each target
# A target with no row site within reach gets no diode, since one far away
# would only lengthen its net. The derivative's die leaves no row in the
# gap north of its core, where the engine's two inputs enter.
set reach [expr { round(100.0 * $dbu) }]
set count 0
set skipped 0
foreach target $targets {
  lassign $target net point where
  lassign [nearest_site {*}$point] x y orient
  if { abs($x - [lindex $point 0]) + abs($y - [lindex $point 1]) > $reach } {
    puts [format "Antennas: no row site within %.0f um of %s, so %s gets no diode" \
      [expr { $reach / double($dbu) }] $where [$net getName]]
    incr skipped
    continue
  }
  set name "ANTENNA_u_core_[incr count]"
  set diode [odb::dbInst_create $block $diode_master $name]
  $diode setOrient $orient
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  set distance [expr { (abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])) / double($dbu) }]
  puts [format "Antennas: %s on %s, %.1f um from %s" $name [$net getName] $distance $where]
}
puts "Antennas: $count diodes for [llength [$core getITerms]] core pins, $skipped targets without a diode"

# Join the supplies and legalize
global_connect
detailed_placement
check_placement -verbose

# Fill the rows, without decaps
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Check that every diode is joined to its net and supplies
foreach inst [$block getInsts] {
  if { [$inst getMaster] != $diode_master } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] == "NULL" } {
      error "[$inst getName]/[[$iterm getMTerm] getName] is not connected."
    }
  }
}

write_db $::env(CHIP_OUT_ODB)
