# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Cluster contents and sites
# Each cluster stands at the centre of the cells of the unit it serves. The
# scan flops are clocked by clk and stitched into the chains with the rest.
set spare_kinds {
  sg13g2_inv_1 2  sg13g2_nand2_1 2  sg13g2_nor2_1 2  sg13g2_mux2_1 2
  sg13g2_a21o_1 1  sg13g2_a22oi_1 1  sg13g2_buf_1 2  sg13g2_sdfrbpq_1 2
}
set spare_sites {
  tables  {u_parser.* u_edge_decoder.*}
  fetch   {u_stack_fetch.* u_image_fetch.*}
  lane_0  {gen_lane?0?.*}
  lane_1  {gen_lane?1?.*}
  lane_2  {gen_lane?2?.*}
  cache   {u_output.u_cache_ram.u_macro}
  output  {u_output.*}
}

# Find the centre of a unit's placed cells
proc unit_centre { patterns } {
  set block [ord::get_db_block]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        set box [$inst getBBox]
        set sum_x [expr { $sum_x + ([$box xMin] + [$box xMax]) / 2.0 }]
        set sum_y [expr { $sum_y + ([$box yMin] + [$box yMax]) / 2.0 }]
        incr count
        break
      }
    }
  }
  if { $count == 0 } {
    error "no cells match $patterns"
  }
  return [list [expr { round($sum_x / $count) }] [expr { round($sum_y / $count) }]]
}

# Tie input pins to a tie cell's output, eight pins to a tie cell
proc tie_pins { prefix pins master_name pin_name } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set ties {}
  set index 0
  for { set start 0 } { $start < [llength $pins] } { incr start 8 } {
    set tie [odb::dbInst_create $block $master ${prefix}_$index]
    set net [odb::dbNet_create $block ${prefix}_net_$index]
    [$tie findITerm $pin_name] connect $net
    foreach iterm [lrange $pins $start [expr { $start + 7 }]] {
      $iterm connect $net
    }
    lappend ties $tie
    incr index
  }
  return $ties
}

# Find the nets that spare flops share with the design
set clock_net [[$block findBTerm clk] getNet]
set scan_en_net [[$block findBTerm scan_en] getNet]
if { $clock_net == "NULL" || $scan_en_net == "NULL" } {
  error "clk or scan_en has no net"
}

# On a site whose unit centre lies inside a macro, move the cluster to the
# macro's edge that faces the logic band
proc band_site { x y } {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] != "BLOCK" } {
      continue
    }
    set box [$inst getBBox]
    if { $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax] } {
      set core [$block getCoreArea]
      set gap [expr { 20 * [$block getDbUnitsPerMicron] }]
      if { [$box yMin] == [$core yMin] } {
        return [list $x [expr { [$box yMax] + $gap }]]
      }
      return [list $x [expr { [$box yMin] - $gap }]]
    }
  }
  return [list $x $y]
}

# Set a cluster's cells down in a small square around its site
proc gather_cluster { members x y } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set side [expr { round(sqrt([llength $members])) }]
  set pitch [expr { 6 * $dbu }]
  set index 0
  foreach inst $members {
    set column [expr { $index % $side }]
    set row [expr { $index / $side }]
    $inst setLocation [expr { $x + ($column - $side / 2) * $pitch }] [expr { $y + ($row - $side / 2) * $pitch }]
    $inst setPlacementStatus PLACED
    incr index
  }
}

# Gather clusters that global placement has spread
# Their cells share no net with the design but the chains, so the placer
# scatters them. Each goes back to its unit's centre as it stands now.
if { [info exists ::spare_gather] && $::spare_gather } {
  foreach {site patterns} $spare_sites {
    set members {}
    foreach inst [$block getInsts] {
      if { [string match "spare_${site}_*" [$inst getName]] } {
        lappend members $inst
      }
    }
    if { [llength $members] == 0 } {
      error "spare cluster $site has no cells"
    }
    lassign [band_site {*}[unit_centre $patterns]] x y
    gather_cluster $members $x $y
    utl::info FLW 912 [format "Spare cluster %s gathered at %.1f %.1f um: %d cells" $site \
      [expr { $x / double($dbu) }] [expr { $y / double($dbu) }] [llength $members]]
  }
  return
}

# Build the clusters
set spare_cells 0
set spare_flops 0
foreach {site patterns} $spare_sites {
  lassign [band_site {*}[unit_centre $patterns]] x y
  set low_pins {}
  set high_pins {}
  set members {}
  foreach {master_name count} $spare_kinds {
    set master [$db findMaster $master_name]
    regsub {^sg13g2_} $master_name {} kind
    for { set n 0 } { $n < $count } { incr n } {
      set inst [odb::dbInst_create $block $master spare_${site}_${kind}_$n]
      lappend members $inst
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if { [lsearch {SIGNAL CLOCK} [$mterm getSigType]] < 0 || [$mterm getIoType] != "INPUT" } {
          continue
        }
        switch -- [$mterm getName] {
          CLK     { $iterm connect $clock_net }
          SCE     { $iterm connect $scan_en_net }
          SCD     { }
          RESET_B { lappend high_pins $iterm }
          default { lappend low_pins $iterm }
        }
      }
      if { [string match sg13g2_sdf* $master_name] } {
        incr spare_flops
      }
    }
  }
  set members [concat $members [tie_pins spare_${site}_lo $low_pins sg13g2_tielo L_LO]]
  if { [llength $high_pins] > 0 } {
    set members [concat $members [tie_pins spare_${site}_hi $high_pins sg13g2_tiehi L_HI]]
  }

  # Keep repairs off every spare but the flops, which the clock tree must
  # be free to drive
  gather_cluster $members $x $y
  foreach inst $members {
    if { ![string match sg13g2_sdf* [[$inst getMaster] getName]] } {
      $inst setDoNotTouch 1
    }
  }
  incr spare_cells [llength $members]
  utl::info FLW 910 [format "Spare cluster %s at %.1f %.1f um: %d cells" $site \
    [expr { $x / double($dbu) }] [expr { $y / double($dbu) }] [llength $members]]
}
utl::info FLW 911 "Spare cells: $spare_cells in [expr { [llength $spare_sites] / 2 }] clusters, $spare_flops scan flops."
