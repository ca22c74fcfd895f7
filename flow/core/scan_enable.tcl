# Scan enable tree

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]

# Set the fanout of each tree buffer
# The library's default fanout limit is 8, and scan_en reaches every flop.
set ::scan_enable_fanout 8

proc pin_center { iterm } {
  set box [[$iterm getInst] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Split sinks into full groups by halving along the wider side
proc sink_groups { sinks } {
  if { [llength $sinks] <= $::scan_enable_fanout } {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  set keyed {}
  foreach sink $sinks {
    lassign [pin_center $sink] x y
    lappend xs $x
    lappend ys $y
    lappend keyed [list $x $y $sink]
  }
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set axis [expr { $width >= $height ? 0 : 1 }]
  set sorted {}
  foreach item [lsort -integer -index $axis $keyed] {
    lappend sorted [lindex $item 2]
  }
  set fanout $::scan_enable_fanout
  set groups [expr { ([llength $sorted] + $fanout - 1) / $fanout }]
  set half [expr { ($groups + 1) / 2 * $fanout }]
  return [concat [sink_groups [lrange $sorted 0 [expr { $half - 1 }]]] \
                 [sink_groups [lrange $sorted $half end]]]
}

# Gather the loads behind any buffers and inverters on the port net
# Timing-driven placement buffers scan_en as a deep chain of repair
# inverters; they are taken out and replaced by a balanced tree.
proc tree_loads { net inverted } {
  set loads {}
  set cells {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^sg13g2_(buf|inv)_} $master -> kind] && ![$inst isDoNotTouch] } {
      set output [expr { $kind == "buf" ? "X" : "Y" }]
      set flip [expr { $kind == "inv" ? !$inverted : $inverted }]
      lassign [tree_loads [[$inst findITerm $output] getNet] $flip] below_loads below_cells
      lappend cells $inst {*}$below_cells
      lappend loads {*}$below_loads
    } else {
      lappend loads [list $iterm $inverted]
    }
  }
  return [list $loads $cells]
}

set root_net [[$block findBTerm scan_en] getNet]
lassign [tree_loads $root_net 0] loads old_cells
set sinks {}
foreach load $loads {
  lassign $load iterm inverted
  if { $inverted } {
    error "scan_en reaches [[$iterm getInst] getName] inverted"
  }
  lappend sinks $iterm
}

# Take out the old tree and join every load to the port net
foreach inst $old_cells {
  set net [[$inst findITerm [expr { [string match sg13g2_buf_* [[$inst getMaster] getName]] ? "X" : "Y" }]] getNet]
  odb::dbInst_destroy $inst
  if { $net != "NULL" } {
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
    odb::dbNet_destroy $net
  }
}
foreach sink $sinks {
  if { [$sink getNet] != $root_net } {
    $sink disconnect
    $sink connect $root_net
  }
}
utl::info FLW 909 "Scan enable: [llength $old_cells] repair cells removed, [llength $sinks] loads."

# Build the tree level by level from the loads up
set level 0
set buffers 0
while { [llength $sinks] > $::scan_enable_fanout } {
  set next {}
  set index 0
  foreach group [sink_groups $sinks] {
    set name "scan_en_tree_${level}_$index"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block "${name}_out"]
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      lassign [pin_center $sink] x y
      incr sum_x $x
      incr sum_y $y
      $sink disconnect
      $sink connect $net
    }
    [$buffer findITerm X] connect $net
    $buffer setLocation [expr { $sum_x / [llength $group] }] [expr { $sum_y / [llength $group] }]
    $buffer setPlacementStatus PLACED
    lappend next [$buffer findITerm A]
    incr index
    incr buffers
  }
  set sinks $next
  incr level
}
foreach sink $sinks {
  $sink disconnect
  $sink connect $root_net
}
utl::info FLW 908 "Scan enable tree: $buffers buffers built in $level levels."
