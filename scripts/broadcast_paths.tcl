# Broadcast paths of a routed core

# Report progress and failures
proc say { text } {
  puts "broadcast_paths: $text"
}

proc fail { text } {
  say "FAIL $text"
  exit 1
}

# Convert database units to um
proc um { dbu_value } {
  expr { $dbu_value / double([[ord::get_db_block] getDbUnitsPerMicron]) }
}

# Check the inputs
foreach name {BROADCAST_LEFS BROADCAST_LIBS BROADCAST_DEF BROADCAST_SPEF BROADCAST_SDC BROADCAST_ROWS BROADCAST_OUT} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    fail "$name is not set"
  }
}
set inputs [concat $::env(BROADCAST_LEFS) $::env(BROADCAST_LIBS) $::env(BROADCAST_DEF) $::env(BROADCAST_SPEF) \
  $::env(BROADCAST_SDC) $::env(BROADCAST_ROWS)]
foreach path $inputs {
  if { ![file readable $path] } {
    fail "cannot read $path"
  }
}
file mkdir $::env(BROADCAST_OUT)

# Read the rows
# A row is a name, the start patterns and the end patterns, separated by
# bars. Lines that begin with # are labels.
set rows {}
set stream [open $::env(BROADCAST_ROWS) r]
set number 0
foreach line [split [read $stream] "\n"] {
  incr number
  set line [string trim $line]
  if { $line eq "" || [string index $line 0] eq "#" } {
    continue
  }
  set fields [lmap field [split $line |] { string trim $field }]
  if { [llength $fields] != 3 || [lsearch $fields {}] >= 0 } {
    fail "$::env(BROADCAST_ROWS) line $number is not 'name | starts | ends': $line"
  }
  lappend rows $fields
}
close $stream
if { [llength $rows] == 0 } {
  fail "no rows in $::env(BROADCAST_ROWS)"
}
say "[llength $rows] rows from $::env(BROADCAST_ROWS)"

# Read the layout and libraries
foreach lef $::env(BROADCAST_LEFS) {
  read_lef $lef
}
foreach lib $::env(BROADCAST_LIBS) {
  read_liberty $lib
}
say "layout $::env(BROADCAST_DEF)"
read_def $::env(BROADCAST_DEF)

# Resolve every pattern to registers, macros or their pins
# A pattern that matches nothing, or only cells that neither launch nor
# capture, fails the run before the parasitics are read.
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    dict set registers [string map {\\ {}} [$inst getName]] 1
  }
}

proc resolve { pattern } {
  if { [string first / $pattern] >= 0 } {
    return [get_pins -quiet $pattern]
  }
  set found {}
  foreach cell [get_cells -quiet $pattern] {
    if { [dict exists $::registers [get_full_name $cell]] } {
      lappend found $cell
    }
  }
  return $found
}

set missing 0
set resolved {}
foreach row $rows {
  lassign $row name start_patterns end_patterns
  set sides {}
  foreach patterns [list $start_patterns $end_patterns] {
    set objects {}
    set cells {}
    foreach pattern $patterns {
      set matched [resolve $pattern]
      if { [llength $matched] == 0 } {
        say "FAIL $name: nothing in the layout matches $pattern"
        incr missing
      }
      foreach object $matched {
        lappend objects $object
        if { [string first / $pattern] >= 0 } {
          lappend cells [$object instance]
        } else {
          lappend cells $object
        }
      }
    }
    lappend sides $objects $cells
  }
  lappend resolved [list $name {*}$sides]
}
if { $missing } {
  say "$missing patterns match nothing"
  exit 1
}
say "every pattern matches"

# Read the parasitics and the constraints
say "parasitics $::env(BROADCAST_SPEF)"
read_spef $::env(BROADCAST_SPEF)
set ::clock_tree_built 1
say "constraints $::env(BROADCAST_SDC)"
read_sdc $::env(BROADCAST_SDC)

# Collect drivers left without parasitics
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if { ![regexp {Found (\d+) unannotated drivers} $annotation -> count] } {
  fail "no summary line in the parasitic annotation report"
}
set unannotated [dict create]
foreach line [split $annotation "\n"] {
  set pin [string trim $line]
  if { $pin ne "" && ![string match "Found *" $pin] } {
    dict set unannotated $pin 1
  }
}
say "$count drivers without parasitics in the whole layout"

# Locate a pin in um
proc pin_xy { pin } {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
  if { !$ok } {
    fail "no shape for pin [get_full_name $pin]"
  }
  list [um $x] [um $y]
}

# Measure the Manhattan distance between two pins
proc straight { from to } {
  lassign [pin_xy $from] x0 y0
  lassign [pin_xy $to] x1 y1
  expr { abs($x1 - $x0) + abs($y1 - $y0) }
}

# Find the lowest, median and highest x of a set of cells in um
proc spread { cells } {
  set xs {}
  foreach cell $cells {
    lassign [[sta::sta_to_db_inst $cell] getLocation] x y
    lappend xs [um $x]
  }
  set xs [lsort -real -unique $xs]
  list [lindex $xs 0] [lindex $xs [expr { [llength $xs] / 2 }]] [lindex $xs end]
}

# Time each row
set results {}
set path_nets [dict create]
set worst_paths {}
set failed 0
foreach row $resolved {
  lassign $row name starts start_cells ends end_cells
  set path_ends [find_timing_paths -path_delay max -from $starts -to $ends \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  if { [llength $path_ends] == 0 } {
    say "FAIL $name: no timed path from its starts to its ends"
    incr failed
    continue
  }

  # Take the worst path and the farthest endpoint
  set worst ""
  set farthest 0.0
  foreach path_end $path_ends {
    if { $worst eq "" || [get_property $path_end slack] < [get_property $worst slack] } {
      set worst $path_end
    }
    set distance [straight [get_property $path_end startpoint] [get_property $path_end endpoint]]
    if { $distance > $farthest } {
      set farthest $distance
    }
  }

  # Count the cells between launch and capture and gather the nets
  set start [get_property $worst startpoint]
  set end [get_property $worst endpoint]
  set outer [list [get_full_name [$start instance]] [get_full_name [$end instance]]]
  set cells {}
  set nets {}
  foreach point [get_property $worst points] {
    set pin [get_property $point pin]
    set cell [get_full_name [$pin instance]]
    if { $cell ni $outer && $cell ni $cells } {
      lappend cells $cell
    }
    if { [$pin is_driver] } {
      if { [dict exists $unannotated [get_full_name $pin]] } {
        say "FAIL $name: net of [get_full_name $pin] has no parasitics"
        incr failed
      }
      set net_name [[sta::sta_to_db_net [$pin net]] getName]
      lappend nets $net_name
      dict set path_nets $net_name [$pin net]
    }
  }
  lappend results [list $name [llength $path_ends] [get_full_name $start] [get_full_name $end] \
    [get_property $worst slack] [llength $cells] $nets [pin_xy $start] [pin_xy $end] \
    [straight $start $end] $farthest [spread $start_cells] [spread $end_cells]]

  lappend worst_paths $name $start $end
}

# Measure the routed nets
# The router's lengths cover each whole net, branches to other loads included.
set lengths [dict create]
if { [dict size $path_nets] } {
  set lengths_file $::env(BROADCAST_OUT)/net_lengths.csv
  file delete $lengths_file
  report_wire_length -net [dict values $path_nets] -detailed_route -file $lengths_file
  set stream [open $lengths_file r]
  foreach line [lrange [split [read $stream] "\n"] 1 end] {
    if { $line eq "" } {
      continue
    }
    if { ![regexp {^drt:\s+(\S+)\s+([0-9.]+)\s+\d+\s*$} $line -> net length] } {
      fail "cannot parse $lengths_file line: $line"
    }
    dict set lengths $net $length
  }
  close $stream
}

# Find the core's worst path between registers of clk
set core_slack ""
foreach path_end [find_timing_paths -path_delay max -from [get_clocks clk] -to [all_registers -data_pins] \
                    -group_path_count 1] {
  if { $core_slack eq "" || [get_property $path_end slack] < $core_slack } {
    set core_slack [get_property $path_end slack]
    set core_worst $path_end
  }
}
if { $core_slack eq "" } {
  fail "no path between registers of clk"
}
say [format "core worst between registers: %.3f ns, %s to %s" $core_slack \
  [get_full_name [get_property $core_worst startpoint]] [get_full_name [get_property $core_worst endpoint]]]

# Write the table
set table [open $::env(BROADCAST_OUT)/broadcast_paths.tsv w]
puts $table [join {row endpoints start end slack_ns above_core_ns stages wire_um straight_um farthest_um
  start_xy end_xy start_x_low_median_high end_x_low_median_high} \t]
foreach result $results {
  lassign $result name count start end slack stages nets start_xy end_xy distance farthest start_spread end_spread
  set wire 0.0
  foreach net $nets {
    if { ![dict exists $lengths $net] } {
      say "FAIL $name: no routed length for net $net"
      incr failed
      continue
    }
    set wire [expr { $wire + [dict get $lengths $net] }]
  }
  puts $table [join [list $name $count $start $end [format %.3f $slack] [format %.3f [expr { $slack - $core_slack }]] \
    $stages [format %.1f $wire] [format %.1f $distance] [format %.1f $farthest] \
    [format %.1f,%.1f {*}$start_xy] [format %.1f,%.1f {*}$end_xy] \
    [format %.0f,%.0f,%.0f {*}$start_spread] [format %.0f,%.0f,%.0f {*}$end_spread]] \t]
  say [format "%-40s %3d ends  slack %6.3f ns  %2d stages  wire %6.0f um  straight %6.0f um  farthest %6.0f um" \
    $name $count $slack $stages $wire $distance $farthest]
  say [format "    %s (%.0f, %.0f um) to %s (%.0f, %.0f um)" $start {*}$start_xy $end {*}$end_xy]
  say [format "    starts at x = %.0f, %.0f, %.0f um, ends at x = %.0f, %.0f, %.0f um (lowest, median, highest)" \
    {*}$start_spread {*}$end_spread]
}
close $table
say "table in $::env(BROADCAST_OUT)/broadcast_paths.tsv"

# Report each row's worst path
foreach {name start end} $worst_paths {
  say "worst path of $name"
  report_checks -path_delay max -through $start -to $end -format full -digits 3 -fields {fanout cap}
}

if { $failed } {
  say "FAIL, $failed rows or nets could not be measured"
  exit 1
}
say "PASS, [llength $results] rows measured"
