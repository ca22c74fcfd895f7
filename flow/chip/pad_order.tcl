# Pad order reader

# Read the pad order file into a dict of side to instance names. A side
# opens with its name (north, south, east or west, a colon allowed) and may
# carry names on the same line. North and south run west to east, east and
# west south to north.
proc read_pad_order { path } {
  set order [dict create north {} south {} east {} west {}]
  set side ""
  set stream [open $path r]
  while { [gets $stream line] >= 0 } {
    regsub {#.*$} $line {} line
    set words [regexp -all -inline {[^\s,:]+} $line]
    if { [llength $words] == 0 } {
      continue
    }
    set first [string tolower [lindex $words 0]]
    regsub {^io_} $first {} first
    if { [dict exists $order $first] } {
      set side $first
      set words [lrange $words 1 end]
    }
    if { $side == "" } {
      close $stream
      error "pad order $path: [lindex $words 0] comes before any side"
    }
    dict lappend order $side {*}$words
  }
  close $stream
  return $order
}
