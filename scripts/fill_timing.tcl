# Setup or hold timing of a routed core on given parasitics

proc say { text } {
  puts "fill_timing: $text"
  flush stdout
}

proc fail { text } {
  say "FAIL $text"
  exit 1
}

# Check the inputs
foreach name {FILL_LIBS FILL_ODB FILL_SPEF FILL_SDC FILL_MODE FILL_CORNER FILL_ROLE FILL_CHECK FILL_ROOT FILL_PATHS FILL_OUT} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    fail "$name is not set"
  }
}
foreach path [concat $::env(FILL_LIBS) $::env(FILL_ODB) $::env(FILL_SPEF) $::env(FILL_SDC) $::env(FILL_PATHS)] {
  if { ![file readable $path] } {
    fail "cannot read $path"
  }
}
set check $::env(FILL_CHECK)
if { $check ni {setup hold} } {
  fail "FILL_CHECK is $check, not setup or hold"
}
set side [dict get {setup max hold min} $check]

# Read the path list
# A row is a label, the start pin or port and the end pin, separated by bars.
set paths {}
set stream [open $::env(FILL_PATHS) r]
set number 0
foreach line [split [read $stream] "\n"] {
  incr number
  set line [string trim $line]
  if { $line eq "" || [string index $line 0] eq "#" } {
    continue
  }
  set fields [lmap field [split $line |] { string trim $field }]
  if { [llength $fields] != 3 || [lsearch $fields {}] >= 0 } {
    fail "$::env(FILL_PATHS) line $number is not 'label | start | end': $line"
  }
  lappend paths $fields
}
close $stream

# Read the libraries and the layout
suppress_message STA 1212
foreach lib $::env(FILL_LIBS) {
  read_liberty $lib
}
read_db $::env(FILL_ODB)

# The SPEF names its own divider, which the timer must use while it reads.
proc read_parasitics { spef } {
  set stream [open $spef r]
  set divider ""
  while { [gets $stream line] >= 0 } {
    if { [regexp {^\*DIVIDER\s+(\S+)} $line -> divider] } {
      break
    }
  }
  close $stream
  if { $divider eq "" } {
    fail "no *DIVIDER line in $spef"
  }
  sta::set_path_divider $divider
  if { [catch { read_spef $spef } message] } {
    fail "cannot read $spef: $message"
  }
  sta::set_path_divider /
}

# Read the parasitics, constrain and read them again
# The constraints measure clock arrivals when they are read, so the
# parasitics must be there first. The second read replaces the reduced
# models that the timer kept from that measurement.
read_parasitics $::env(FILL_SPEF)
set ::clock_tree_built 1
foreach {name value} [list SIGNOFF_CORNER $::env(FILL_CORNER) SIGNOFF_ROLE $::env(FILL_ROLE) SIGNOFF_MODE $::env(FILL_MODE)] {
  set ::$name $value
  set ::env($name) $value
}
set here [pwd]
cd $::env(FILL_ROOT)
foreach sdc $::env(FILL_SDC) {
  source $sdc
}
cd $here
foreach clock [all_clocks] {
  if { ![$clock is_virtual] } {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_parasitics $::env(FILL_SPEF)
say "timed $check in $::env(FILL_MODE) at $::env(FILL_CORNER) on $::env(FILL_SPEF)"

# Count the drivers left without parasitics
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if { ![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] } {
  fail "cannot read the parasitic annotation report"
}
say "$unannotated drivers without parasitics"

set_cmd_units -time ns -capacitance fF -resistance kohm
set out [open $::env(FILL_OUT) w]
puts $out "kind\tlabel\tslack_ns\tstart\tend\tlaunch_ns\tcapture_ns\tarrival_ns\trequired_ns"
puts $out "unannotated\t\t$unannotated\t\t\t\t\t\t"

# Count slew and load violations against the libraries' and constraints' limits
foreach check_type {max_slew max_capacitance} {
  set violators [sta::${check_type}_violation_count]
  puts $out "violators\t$check_type\t$violators\t\t\t\t\t\t"
  say "$violators $check_type violations"
}

# Write one path end with its clock arrivals
# The launch time is the clock's earliest (hold) or latest (setup) rising
# arrival at the register or memory that starts the path, or for a port the
# port's own arrival with its input delay. The capture time is the clock's
# network delay to the end. Their changes tell the clock tree from the data
# path.
proc write_end { out kind label end } {
  set start [get_property $end startpoint]
  set clock_pin $start
  if { ![$start is_top_level_port] } {
    # A two-port memory has a clock for each port, named with the port's letter.
    set side [lindex [split [get_property $start lib_pin_name] _] 0]
    set iterator [[$start instance] pin_iterator]
    while { [$iterator has_next] } {
      set pin [$iterator next]
      if { [sta::pin_direction $pin] ne "input" || ![sta::is_clock $pin] } {
        continue
      }
      if { $clock_pin eq $start || [lindex [split [get_property $pin lib_pin_name] _] 0] eq $side } {
        set clock_pin $pin
      }
    }
    $iterator finish
  }
  set launch [[sta::vertex_worst_arrival_path_rf [lindex [$clock_pin vertices] 0] rise $::side] arrival]
  puts $out [format "%s\t%s\t%.6f\t%s\t%s\t%.6f\t%.6f\t%.6f\t%.6f" $kind $label [expr { [$end slack] * 1e9 }] \
    [get_full_name $start] [get_full_name [$end pin]] [expr { $launch * 1e9 }] [expr { [$end target_clk_delay] * 1e9 }] \
    [expr { [$end data_arrival_time] * 1e9 }] [expr { [$end data_required_time] * 1e9 }]]
}

# Worst slack and the worst endpoints
# Hold lists every endpoint, so that any endpoint of the sign-off run can be
# found again with fill.
set worst [sta::worst_slack_cmd $side]
puts $out [format "worst\t%s\t%.6f\t\t\t\t\t\t" $check [expr { $worst * 1e9 }]]
say [format "worst %s slack %.4f ns" $check [expr { $worst * 1e9 }]]
set count [expr { $check eq "setup" ? 10 : 10000000 }]
set ends [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
foreach end $ends {
  write_end $out end [$end check_role] $end
}
say "[llength $ends] $check endpoints"

# Worst path of each listed start and end
# A start pin is taken as a point the path passes, because a register's or
# memory's output is not a startpoint of its own.
foreach row $paths {
  lassign $row label start end
  set from [list -from [get_ports -quiet $start]]
  if { [llength [lindex $from 1]] == 0 } {
    set from [list -through [get_pins -quiet $start]]
  }
  set to [get_pins -quiet $end]
  if { [llength $to] == 0 } {
    set to [get_ports -quiet $end]
  }
  if { [llength [lindex $from 1]] == 0 || [llength $to] == 0 } {
    fail "path $label: no pin or port $start or $end"
  }
  set found [find_timing_paths -path_delay $side {*}$from -to $to]
  if { [llength $found] == 0 } {
    fail "path $label: no timed path from $start to $end"
  }
  set path [lindex $found 0]
  write_end $out path $label $path
  say [format "%s: %.4f ns from %s to %s" $label [expr { [$path slack] * 1e9 }] $start $end]
  report_checks -path_delay $side {*}$from -to $to -format full_clock_expanded -fields {slew cap} -digits 4 \
    > [file rootname $::env(FILL_OUT)].$label.rpt
}
close $out
say "wrote $::env(FILL_OUT)"
