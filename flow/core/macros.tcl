# Macro rows, channels and spare region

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
set spare_size 150.0
set spare_offset 30.0
set spare_density 25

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

# Reserve the spare region beside the cache
# A partial blockage keeps most sites free for the late change to the cache logic.
set cache [find_macro u_cache_ram]
set cache_box [$cache getBBox]
set spare_urx [expr { [$cache_box xMax] / double($dbu) }]
set spare_llx [expr { $spare_urx - $spare_size }]
set spare_lly [expr { [$cache_box yMax] / double($dbu) + $spare_offset }]
set spare_ury [expr { $spare_lly + $spare_size }]
set spare_region [odb::dbBlockage_create $block \
  [expr { round($spare_llx * $dbu) }] [expr { round($spare_lly * $dbu) }] \
  [expr { round($spare_urx * $dbu) }] [expr { round($spare_ury * $dbu) }]]
$spare_region setMaxDensity $spare_density
utl::info FLW 903 [format "Spare region %.1f %.1f %.1f %.1f at %d%% density" \
  $spare_llx $spare_lly $spare_urx $spare_ury $spare_density]
