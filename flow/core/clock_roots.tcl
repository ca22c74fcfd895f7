# Clock nets left without a tree

# Buffer every clock net that reaches register clock pins straight from a
# port, a test clock mux or a clock gate
# The tree builder may leave a clock of ten registers or fewer without a
# buffer, and sign-off wants a built tree on every clock.
set block [ord::get_db_block]
set root_buffer sg13g2_buf_8
set tree_pattern {^sg13g2_(buf|inv|clkbuf|clkinv|dlygate)}
set mended 0
set seen {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if { $iterm == "NULL" } {
    continue
  }
  set net [$iterm getNet]
  if { $net == "NULL" || [lsearch -exact $seen [$net getName]] >= 0 } {
    continue
  }
  lappend seen [$net getName]
  set driver [$net getFirstOutput]
  if { $driver != "NULL" && [regexp $tree_pattern [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  set loads [expr { [llength [$net getITerms]] - ($driver == "NULL" ? 0 : 1) }]
  if { $loads > 10 } {
    utl::warn FLW 912 "Clock net [$net getName] drives $loads loads without a tree buffer."
    continue
  }
  set name "clock_root_$mended"
  insert_buffer -buffer_cell $root_buffer -net [get_nets [$net getName]] \
    -buffer_name $name -net_name ${name}_net
  utl::info FLW 910 "Clock root buffer $name on [$net getName] with $loads loads."
  incr mended
}
utl::info FLW 911 "Clock roots: $mended nets without a tree buffered."
