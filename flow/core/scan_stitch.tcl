# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Set chain count and serpentine strip width in um
set chain_count 8
set strip_width 40.0

# Trace a clock pin back to the port that feeds it
# Clock gates and buffers pass the clock on, and a test clock mux passes
# its functional input, so every flop is sorted by its functional clock.
proc clock_root { iterm } {
  for { set depth 0 } { $depth < 16 } { incr depth } {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      return "none"
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
        break
      }
    }
    if { $driver == "" } {
      return "none"
    }
    set inst [$driver getInst]
    set next ""
    foreach pin {CLK A0 A} {
      set input [$inst findITerm $pin]
      if { $input != "NULL" } {
        set next $input
        break
      }
    }
    if { $next == "" } {
      return "none"
    }
    set iterm $next
  }
  return "none"
}

# Tell a synchronizer's first stage by name or by structure
# The synchronizer modules call their first stage "meta"; a flop whose D
# comes straight from a flop of another clock counts as well.
proc first_stage { inst domain_of } {
  if { [string match "*.meta*" [$inst getName]] } {
    return 1
  }
  set net [[$inst findITerm D] getNet]
  if { $net == "NULL" } {
    return 0
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set source [$iterm getInst]
      if { [dict exists $domain_of [$source getName]]
           && [dict get $domain_of [$source getName]] != [dict get $domain_of [$inst getName]] } {
        return 1
      }
    }
  }
  return 0
}

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Collect scan flops by clock
set flops {}
set domain_of [dict create]
foreach inst [$block getInsts] {
  if { [string match sg13g2_sdf* [[$inst getMaster] getName]] } {
    lappend flops $inst
    dict set domain_of [$inst getName] [clock_root [$inst findITerm CLK]]
  }
}
set domains [lsort -unique [dict values $domain_of]]
if { [lsearch $domains none] >= 0 } {
  error "some scan flops have no clock port behind them"
}

# Order each clock's flops along a serpentine of upright strips
# The core clock goes first, so the other clocks meet it once each.
set ordered {}
set domain_order [concat clk [lsearch -all -inline -not $domains clk]]
foreach domain $domain_order {
  set keyed {}
  foreach inst $flops {
    if { [dict get $domain_of [$inst getName]] != $domain } {
      continue
    }
    lassign [center $inst] x y
    set strip [expr { int($x / ($strip_width * $dbu)) }]
    set key [expr { $strip % 2 ? -$y : $y }]
    lappend keyed [list $strip $key $inst]
  }
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
}

# Cut the order into chains of nearly equal length
set total [llength $ordered]
set chains {}
set start 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set length [expr { $total / $chain_count + ($chain < $total % $chain_count ? 1 : 0) }]
  lappend chains [lrange $ordered $start [expr { $start + $length - 1 }]]
  incr start $length
}

# Move a synchronizer's first stage away from the end of each clock's run
# in a chain. A run ends at the chain's end or at a lockup latch, and a
# first stage may feed neither.
set first_stages 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set members [lindex $chains $chain]
  set reordered {}
  set run {}
  foreach inst [concat $members [list ""]] {
    if { $run != {} && ($inst == "" || [dict get $domain_of [$inst getName]] != [dict get $domain_of [[lindex $run 0] getName]]) } {
      set last [expr { [llength $run] - 1 }]
      for { set i $last } { $i >= 0 } { incr i -1 } {
        if { ![first_stage [lindex $run $i] $domain_of] } {
          break
        }
      }
      if { $i < 0 } {
        utl::warn FLW 916 "A run of chain $chain holds only synchronizer first stages."
      } elseif { $i != $last } {
        set keep [lindex $run $i]
        set run [lreplace $run $i $i]
        lappend run $keep
        incr first_stages
      }
      set reordered [concat $reordered $run]
      set run {}
    }
    if { $inst != "" } {
      lappend run $inst
    }
  }
  lset chains $chain $reordered
}

# Find the chain heads and tails
proc port_net { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
    error "scan port $name has no net"
  }
  return [$bterm getNet]
}

proc tail_buffer { index } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match "*u_scan_out?u_tail_$index" [$inst getName]] } {
      return $inst
    }
  }
  error "no tail buffer for scan chain $index"
}

proc output_net { inst pin } {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin\_scan"]
    $iterm connect $net
  }
  return $net
}

set tiehi [$db findMaster sg13g2_tiehi]
set latch [$db findMaster sg13g2_dllrq_1]
set lockups 0
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]

# Stitch each chain from its input port to its tail buffer
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set members [lindex $chains $chain]
  set previous_net [port_net "host_data\[$chain\]"]
  set previous ""
  puts $report "chain $chain length [llength $members] in host_data\[$chain\] out eng_data\[$chain\]"
  foreach inst $members {
    set scan_in $previous_net

    # Hold data across a clock change with a lockup latch on the earlier clock
    if { $previous != "" && [dict get $domain_of [$previous getName]] != [dict get $domain_of [$inst getName]] } {
      set name "scan_lockup_${chain}_$lockups"
      set lockup [odb::dbInst_create $block $latch $name]
      set tie [odb::dbInst_create $block $tiehi "${name}_tie"]
      lassign [center $previous] x y
      foreach cell [list $lockup $tie] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
      }
      [$lockup findITerm D] connect $previous_net
      [$lockup findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      set tie_net [odb::dbNet_create $block "${name}_reset"]
      [$tie findITerm L_HI] connect $tie_net
      [$lockup findITerm RESET_B] connect $tie_net
      set scan_in [odb::dbNet_create $block "${name}_q"]
      [$lockup findITerm Q] connect $scan_in
      puts $report "  lockup $name [dict get $domain_of [$previous getName]] -> [dict get $domain_of [$inst getName]]"
      incr lockups
    }

    [$inst findITerm SCD] connect $scan_in
    puts $report "  [$inst getName] [dict get $domain_of [$inst getName]]"
    set previous_net [output_net $inst Q]
    set previous $inst
  }

  # Feed the tail buffer and drop its tie cell
  set tail [tail_buffer $chain]
  set tail_input [$tail findITerm A]
  set old_net [$tail_input getNet]
  $tail setDoNotTouch 0
  $tail_input disconnect
  $tail_input connect $previous_net
  $tail setDoNotTouch 1
  if { $old_net != "NULL" && [llength [$old_net getITerms]] == 1 } {
    set driver [[lindex [$old_net getITerms] 0] getInst]
    if { [string match sg13g2_tie* [[$driver getMaster] getName]] } {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old_net
    }
  }
}
close $report

# Report
set lengths {}
foreach members $chains {
  lappend lengths [llength $members]
}
utl::info FLW 906 "Scan stitch: $total flops in $chain_count chains of [join $lengths {, }] over clocks [join $domain_order {, }]."
utl::info FLW 907 "Scan stitch: $lockups lockup latches, $first_stages run ends moved off synchronizer first stages."
