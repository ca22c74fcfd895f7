# Macro rows and channels

# Hooks are sourced inside a procedure, so the procedures below share
# these settings as globals.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set ::core_llx [expr { [$core xMin] / double($dbu) }]
set ::core_lly [expr { [$core yMin] / double($dbu) }]
set ::core_urx [expr { [$core xMax] / double($dbu) }]
set ::core_ury [expr { [$core yMax] / double($dbu) }]

# Set sizes in um
set ::pin_channel 150.0
set ::min_channel 40.0
set ::site_width 0.48

# Rows from west to east; "pins" marks the pin channel
set south_row {u_edge_ram0 u_edge_ram1 pins u_host_fifo u_level_ram0 u_cache_ram}
set north_row {u_image_ram0 u_image_ram1 pins u_out_fifo u_level_ram1}

# Find a macro by its wrapper instance name
proc find_macro { wrapper } {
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
  return [lindex $found 0]
}

proc macro_width { inst } {
  set master [$inst getMaster]
  return [expr { [$master getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

proc macro_height { inst } {
  set master [$inst getMaster]
  return [expr { [$master getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

proc snap { value grid } {
  return [expr { floor($value / $grid + 0.5) * $grid }]
}

# Place one row flush with a long core edge
# The pin channel keeps its width, and the space left over widens the
# other channels evenly, so the row ends flush with both short edges.
proc place_row { row side orientation } {
  upvar #0 core_llx core_llx core_lly core_lly core_urx core_urx core_ury core_ury
  upvar #0 pin_channel pin_channel min_channel min_channel site_width site_width

  set used 0.0
  set gaps 0
  set previous ""
  foreach item $row {
    if { $item == "pins" } {
      set used [expr { $used + $pin_channel }]
    } else {
      set used [expr { $used + [macro_width [find_macro $item]] }]
      if { $previous != "" && $previous != "pins" } {
        incr gaps
      }
    }
    set previous $item
  }
  set spare [expr { $core_urx - $core_llx - $used - $gaps * $min_channel }]
  if { $spare < 0 } {
    error "the $side row needs [expr { -$spare }] um more core width"
  }
  set channel [expr { $min_channel + $spare / $gaps }]

  set channels {}
  set x $core_llx
  set previous ""
  foreach item $row {
    if { $item == "pins" } {
      lappend channels [list pins $x [expr { $x + $pin_channel }]]
      set x [expr { $x + $pin_channel }]
      set previous $item
      continue
    }
    if { $previous != "" && $previous != "pins" } {
      lappend channels [list gap $x [expr { $x + $channel }]]
      set x [expr { $x + $channel }]
    }
    set inst [find_macro $item]
    set width [macro_width $inst]
    set height [macro_height $inst]
    set llx [snap $x $site_width]
    if { $llx + $width > $core_urx } {
      set llx [expr { $core_urx - $width }]
    }
    if { $side == "south" } {
      set lly $core_lly
    } else {
      set lly [expr { $core_ury - $height }]
    }
    place_macro -macro_name [$inst getName] -location [list $llx $lly] -orientation $orientation
    $inst setPlacementStatus FIRM
    utl::info FLW 902 [format "Placed %s (%s) at %.2f %.2f %s" \
      [$inst getName] [[$inst getMaster] getName] $llx $lly $orientation]
    set x [expr { $llx + $width }]
    set previous $item
  }
  return $channels
}

# Place both rows with their pin edges facing the logic band
# Every pin of these SRAMs is on the bottom edge, so the south row is mirrored.
set south_channels [place_row $south_row south MX]
set north_channels [place_row $north_row north R0]

# Block the channels between macros softly
# Global placement keeps logic out of them, while buffers may still go there.
proc row_height { row } {
  set height 0.0
  foreach item $row {
    if { $item != "pins" } {
      set height [expr { max($height, [macro_height [find_macro $item]]) }]
    }
  }
  return $height
}

proc soft_blockage { llx lly urx ury } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create $block \
    [expr { round($llx * $dbu) }] [expr { round($lly * $dbu) }] \
    [expr { round($urx * $dbu) }] [expr { round($ury * $dbu) }]]
  $blockage setSoft
  return $blockage
}

set south_height [row_height $south_row]
set north_height [row_height $north_row]
foreach channel $south_channels {
  lassign $channel kind llx urx
  if { $kind == "gap" } {
    soft_blockage $llx $::core_lly $urx [expr { $::core_lly + $south_height }]
  }
}
foreach channel $north_channels {
  lassign $channel kind llx urx
  if { $kind == "gap" } {
    soft_blockage $llx [expr { $::core_ury - $north_height }] $urx $::core_ury
  }
}

# Thin out the cells under the output FIFO's pin edge
# The three lanes' results meet the output unit there, and with the spare
# clusters in place the global route left two gcell edges one track over
# in the 50 um below that edge.
set fifo_box [[find_macro u_out_fifo] getBBox]
set fifo_strip [odb::dbBlockage_create $block [$fifo_box xMin] [expr { [$fifo_box yMin] - round(50 * $dbu) }] \
  [$fifo_box xMax] [$fifo_box yMin]]
$fifo_strip setMaxDensity 50
utl::info FLW 915 [format "Output FIFO pin strip at 50%% density from %.1f to %.1f um" \
  [expr { [$fifo_box xMin] / double($dbu) }] [expr { [$fifo_box xMax] / double($dbu) }]]

# Fence the lanes for global placement
# The stack fetch and image fetch broadcast records and image words to every
# lane, so lane 1 stands at the middle of the band beside them and lanes 0
# and 2 stand to the west and east. Each fence keeps clear of the strips
# along the macro rows, where the SRAMs' own registers and the fetch units
# go. The placer closes a fence to all other cells, so place_fences.tcl takes
# the fences away once global placement is done, before any repair.
set strip 110.0
set lane_gap 60.0
set fence_lly [expr { $::core_lly + $south_height + $strip }]
set fence_ury [expr { $::core_ury - $north_height - $strip }]
set lane_width [expr { ($::core_urx - $::core_llx - 2 * $lane_gap) / 3.0 }]

proc lane_fence { lane llx urx lly ury } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block lane_$lane]
  odb::dbBox_create $region [expr { round($llx * $dbu) }] [expr { round($lly * $dbu) }] \
    [expr { round($urx * $dbu) }] [expr { round($ury * $dbu) }]
  set group [odb::dbGroup_create $region lane_$lane]
  set count 0
  foreach inst [$block getInsts] {
    if { [string match "gen_lane?${lane}?.*" [string map {\\ {}} [$inst getName]]] } {
      $group addInst $inst
      incr count
    }
  }
  if { $count == 0 } {
    error "lane $lane has no cells"
  }
  utl::info FLW 913 [format "Lane %d fenced from %.1f to %.1f um, %.1f to %.1f um: %d cells" \
    $lane $llx $urx $lly $ury $count]
}

for { set lane 0 } { $lane < 3 } { incr lane } {
  set llx [expr { $::core_llx + $lane * ($lane_width + $lane_gap) }]
  lane_fence $lane $llx [expr { $llx + $lane_width }] $fence_lly $fence_ury
}
