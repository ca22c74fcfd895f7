# Joints from the power ring to the supply pads

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set top1 [$tech findLayer TopMetal1]
set top2 [$tech findLayer TopMetal2]
set via [$tech findVia TopVia2EWNS]
set pad_depth [expr { round(320.0 * $dbu) }]
set inset [expr { round(10.0 * $dbu) }]
set clearance [expr { round(2.0 * $dbu) }]
set margin [expr { round(4.0 * $dbu) }]
# The cut pitch comes from the chip flow, 2.5 um in release 1.0. The kit's
# 0.9 um cut and 1.06 um space (TV2.a, TV2.b) allow down to 1.96 um.
set via_pitch [expr { round($::env(CHIP_JOINT_VIA_PITCH) * $dbu) }]
set via_edge [expr { round(1.5 * $dbu) }]

# Return the depth range {near far} of a pad pin's rail on TopMetal1,
# counted from the pad's outer edge
proc rail_depth { master pin_name } {
  foreach mterm [$master getMTerms] {
    if { [$mterm getName] != $pin_name } {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if { [[$box getTechLayer] getName] == "TopMetal1" && [$box dx] == [$master getWidth] } {
          return [list [$box yMin] [$box yMax]]
        }
      }
    }
  }
  error "[$master getName] has no TopMetal1 rail for $pin_name"
}

# Return the depth range {near far} of a pad pin's own TopMetal2 plate
# over its inner rail, or nothing where the pad has none
proc top2_plate_depth { master pin_name } {
  foreach mterm [$master getMTerms] {
    if { [$mterm getName] != $pin_name } {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if { [[$box getTechLayer] getName] == "TopMetal2" && [$box yMin] > [$master getHeight] / 2 } {
          return [list [$box yMin] [$box yMax]]
        }
      }
    }
  }
  return {}
}

# Turn a span along the row and a depth range into a box on the die
proc side_box { side pad along_low along_high depth_low depth_high } {
  set box [$pad getBBox]
  switch $side {
    north { return [list $along_low [expr { [$box yMax] - $depth_high }] $along_high [expr { [$box yMax] - $depth_low }]] }
    south { return [list $along_low [expr { [$box yMin] + $depth_low }] $along_high [expr { [$box yMin] + $depth_high }]] }
    west { return [list [expr { [$box xMin] + $depth_low }] $along_low [expr { [$box xMin] + $depth_high }] $along_high] }
    east { return [list [expr { [$box xMax] - $depth_high }] $along_low [expr { [$box xMax] - $depth_low }] $along_high] }
  }
}

# Fill the overlap of two boxes with TopVia2 cuts
proc add_vias { swire box } {
  global via via_pitch via_edge
  lassign $box x1 y1 x2 y2
  for { set x [expr { $x1 + $via_edge }] } { $x <= $x2 - $via_edge } { incr x $via_pitch } {
    for { set y [expr { $y1 + $via_edge }] } { $y <= $y2 - $via_edge } { incr y $via_pitch } {
      odb::dbSBox_create $swire $via $x $y STRIPE
    }
  }
}

proc overlap { a b } {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [list [expr { max($ax1, $bx1) }] [expr { max($ay1, $by1) }] [expr { min($ax2, $bx2) }] [expr { min($ay2, $by2) }]]
}

# Find the ring wire of a net on one side, and the straps of a net that
# reach a range across the die
proc ring_box { net side } {
  set best {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [$box getWireShapeType] != "RING" } {
        continue
      }
      set layer [[$box getTechLayer] getName]
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      switch $side {
        north { set key [$box yMin]; set wanted TopMetal2 }
        south { set key [expr { -[$box yMin] }]; set wanted TopMetal2 }
        east { set key [$box xMin]; set wanted TopMetal1 }
        west { set key [expr { -[$box xMin] }]; set wanted TopMetal1 }
      }
      if { $layer == $wanted && ($best == {} || $key > [lindex $best 0]) } {
        set best [list $key $rect]
      }
    }
  }
  return [lindex $best 1]
}

proc strap_spans { net x_low x_high } {
  set spans {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [$box getWireShapeType] != "STRIPE" || [[$box getTechLayer] getName] != "TopMetal2" } {
        continue
      }
      if { [$box xMax] > $x_low && [$box xMin] < $x_high } {
        lappend spans [list [$box yMin] [$box yMax]]
      }
    }
  }
  return $spans
}

# Cut spans of other-net straps out of a range along an east or west row
proc free_spans { low high blocked } {
  global margin
  set spans [list [list $low $high]]
  foreach cut $blocked {
    lassign $cut cut_low cut_high
    set cut_low [expr { $cut_low - $margin }]
    set cut_high [expr { $cut_high + $margin }]
    set next {}
    foreach span $spans {
      lassign $span span_low span_high
      if { $cut_high <= $span_low || $cut_low >= $span_high } {
        lappend next $span
        continue
      }
      if { $cut_low > $span_low } {
        lappend next [list $span_low $cut_low]
      }
      if { $cut_high < $span_high } {
        lappend next [list $cut_high $span_high]
      }
    }
    set spans $next
  }
  return $spans
}

# Split a span into joints no wider than the top metals' slit limit
# TopMetal1 and TopMetal2 wider than 30 um need slits, so each pad gets
# joints of at most 28 um with 5 um between them.
set joint_max [expr { round(28.0 * $dbu) }]
set joint_gap [expr { round(5.0 * $dbu) }]
proc split_span { low high } {
  global joint_max joint_gap
  set count [expr { int(ceil(double($high - $low + $joint_gap) / ($joint_max + $joint_gap))) }]
  set width [expr { ($high - $low - ($count - 1) * $joint_gap) / $count }]
  set pieces {}
  for { set index 0 } { $index < $count } { incr index } {
    set start [expr { $low + $index * ($width + $joint_gap) }]
    lappend pieces [list $start [expr { $start + $width }]]
  }
  return $pieces
}

set joints 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  switch [$master getName] {
    sg13g2_IOPadVdd { set net [$block findNet VDD]; set other [$block findNet VSS]; set pin vdd }
    sg13g2_IOPadVss { set net [$block findNet VSS]; set other [$block findNet VDD]; set pin vss }
    default { continue }
  }
  set box [$inst getBBox]
  if { [$box yMin] >= [$die yMax] - $pad_depth } {
    set side north
  } elseif { [$box yMax] <= [$die yMin] + $pad_depth } {
    set side south
  } elseif { [$box xMin] >= [$die xMax] - $pad_depth } {
    set side east
  } else {
    set side west
  }
  if { $side == "north" || $side == "south" } {
    set along [list [expr { [$box xMin] + $inset }] [expr { [$box xMax] - $inset }]]
  } else {
    set along [list [expr { [$box yMin] + $inset }] [expr { [$box yMax] - $inset }]]
  }
  lassign [rail_depth $master $pin] rail_near rail_far
  set plate [top2_plate_depth $master $pin]

  # Measure how deep the ring wire lies from the pad's outer edge
  set ring [ring_box $net $side]
  if { $ring == {} } {
    error "No ring of [$net getName] on the $side side"
  }
  lassign $ring rx1 ry1 rx2 ry2
  switch $side {
    north { set ring_near [expr { [$box yMax] - $ry2 }]; set ring_far [expr { [$box yMax] - $ry1 }] }
    south { set ring_near [expr { $ry1 - [$box yMin] }]; set ring_far [expr { $ry2 - [$box yMin] }] }
    west { set ring_near [expr { $rx1 - [$box xMin] }]; set ring_far [expr { $rx2 - [$box xMin] }] }
    east { set ring_near [expr { [$box xMax] - $rx2 }]; set ring_far [expr { [$box xMax] - $rx1 }] }
  }

  # On the long sides VSS runs on TopMetal1 under the outer VDD ring wire.
  # Everywhere else the joint runs on TopMetal2 over the rails.
  set layer $top2
  if { ($side == "north" || $side == "south") && [$net getName] == "VSS" } {
    set layer $top1
  }
  set spans [list $along]
  if { ($side == "east" || $side == "west") && [$net getName] == "VSS" } {
    lassign [side_box $side $inst {*}$along 0 [expr { $ring_far + $margin }]] x_low - x_high
    set spans [free_spans {*}$along [strap_spans $other $x_low $x_high]]
  }

  set pieces {}
  foreach span $spans {
    lappend pieces {*}[split_span {*}$span]
  }

  # Look up the grid's straps across an east or west ring wire before this
  # pad's joints exist, so that a joint's own TopMetal2 is not taken for a
  # strap. Release 1.0 (CHIP_JOINT_RING_VIAS 0) looks them up afterwards,
  # which leaves its east and west joints with no cuts to the ring.
  set ring_straps {}
  if { $side == "east" || $side == "west" } {
    set ring_straps [strap_spans $net $rx1 $rx2]
  }

  set swire [odb::dbSWire_create $net ROUTED]
  set made 0
  foreach span $pieces {
    lassign $span low high
    if { $high - $low < 8 * $dbu } {
      continue
    }
    set start [expr { $layer == $top1 ? ($rail_near + $rail_far) / 2 : $rail_near }]

    # Start on the pad's own TopMetal2 plate where it has one. The plate is
    # joined to the rail inside the pad, and the pad blocks TopMetal2 round it.
    if { $layer == $top2 && $plate != {} } {
      set start [lindex $plate 0]
    }
    set joint [side_box $side $inst $low $high $start [expr { $ring_far - $clearance }]]
    odb::dbSBox_create $swire $layer {*}$joint STRIPE
    set rail [side_box $side $inst $low $high $rail_near $rail_far]
    if { $layer == $top2 && $plate == {} } {
      add_vias $swire [overlap $joint $rail]
    }

    # Leave out the cuts where a strap of the same net crosses the ring,
    # as the grid has its own vias there
    if { [$layer getName] != [expr { $side == "north" || $side == "south" ? "TopMetal2" : "TopMetal1" }] } {
      set cuts [overlap $joint $ring]
      if { $side == "east" || $side == "west" } {
        lassign $cuts cut_x1 cut_y1 cut_x2 cut_y2
        set crossings $ring_straps
        if { !$::env(CHIP_JOINT_RING_VIAS) } {
          set crossings [strap_spans $net $cut_x1 $cut_x2]
        }
        foreach free [free_spans $cut_y1 $cut_y2 $crossings] {
          add_vias $swire [list $cut_x1 [lindex $free 0] $cut_x2 [lindex $free 1]]
        }
      } else {
        add_vias $swire $cuts
      }
    }
    incr joints
    incr made
  }
  if { $made == 0 } {
    error "Supply pad [$inst getName] on the $side side has no room for a joint to the ring"
  }
}
puts "Chip grid: $joints joints from the ring to the supply pads"
