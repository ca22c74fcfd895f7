# Global route check before detailed routing

set reports $::env(CORE_REPORTS)
set setup_floor $::env(CORE_ROUTE_SETUP_FLOOR)
set hold_floor $::env(CORE_ROUTE_HOLD_FLOOR)

# Read the global route's overflow from its log
# The full route ends with a congestion table. An incremental route after
# a repair that leaves overflow reroutes around it, and tells the tracks
# still over the adjusted capacity only where some are, so the last of
# these counts. Edges over the adjusted capacity that all still have free
# tracks only use some of the reserve kept for detailed routing, and count
# as no overflow.
set channel [open $::env(LOG_DIR)/5_1_grt.log]
set log [read $channel]
close $channel
set overflow ""
set reserve_used 0
foreach line [split $log \n] {
  if { [regexp {^Total\s+\d+\s+\d+\s+\S+\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> horizontal vertical total] } {
    set overflow $total
  } elseif { [regexp {GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks(; all have free tracks)?} \
                $line -> edges tracks free] } {
    set overflow [expr { $free == "" ? $tracks : 0 }]
    set reserve_used [expr { $free == "" ? 0 : $tracks }]
  } elseif { [regexp {GRT-0752\]} $line] } {
    set overflow 0
    set reserve_used 0
  }
}
if { $overflow == "" } {
  error "The global route log gives no overflow total."
}

# Read the slack at both corners from the global route's timing report
set channel [open $reports/5_1_grt_timing.rpt]
set timing [read $channel]
close $channel
set failures {}
foreach corner {slow fast} {
  if { ![regexp -line "^5_1_grt $corner: setup WNS (\\S+) .*hold WNS (\\S+) " $timing -> setup hold] } {
    error "The global route timing report has no line for the $corner corner."
  }
  puts "Global route $corner: setup WNS $setup, hold WNS $hold"
  if { $setup < $setup_floor } {
    lappend failures "$corner setup WNS $setup under $setup_floor"
  }
  if { $hold < $hold_floor } {
    lappend failures "$corner hold WNS $hold under $hold_floor"
  }
}
puts "Global route overflow: $overflow"
if { $reserve_used > 0 } {
  puts "Global route: $reserve_used tracks over the adjusted capacity, on edges that still have free tracks"
}
if { $overflow > 0 } {
  lappend failures "overflow $overflow"
}

# Stop unless the route is fit or routing is forced
if { [llength $failures] > 0 } {
  if { $::env(CORE_ROUTE_ANYWAY) == 1 } {
    puts "Routing despite: [join $failures {, }]"
  } else {
    error "Global route not fit for detailed routing: [join $failures {, }]"
  }
}
