# Die size from core and pads

source [file join [file dirname [info script]] pad_order.tcl]
lassign $argv core_lef pad_order_file output

# Pad ring and gap depths, in microns
set sealring_offset 70.0
set bondpad_size 70.0
set pad_length 180.0
set pad_width 80.0
set pad_filler 1.0
set ring_depth [expr { $sealring_offset + $bondpad_size + $pad_length }]
set core_gap 40.0
set core_space 30.0
set aspect 2.5

# Read the core's outline
set stream [open $core_lef r]
set text [read $stream]
close $stream
if { ![regexp {MACRO\s+fsc_core\s.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> core_width core_height] } {
  error "no SIZE of fsc_core in $core_lef"
}

# Count the pads on each side
set order [read_pad_order $pad_order_file]
set total 0
dict for {side names} $order {
  set count($side) [llength $names]
  incr total $count($side)
}

# Take the larger of the core's and the pads' needs
proc pads_need { count } {
  global ring_depth pad_width pad_filler
  return [expr { 2 * $ring_depth + $count * $pad_width + max($count - 1, 0) * $pad_filler }]
}
set width_by_core [expr { $core_width + 2 * ($ring_depth + $core_gap) }]
set height_by_core [expr { $core_height + 2 * ($ring_depth + $core_gap) }]
set width_by_pads [expr { max([pads_need $count(north)], [pads_need $count(south)]) }]
set height_by_pads [expr { max([pads_need $count(east)], [pads_need $count(west)]) }]
set width [expr { max($width_by_core, $width_by_pads) }]
set height [expr { max($height_by_core, $height_by_pads) }]

# Keep the package's 2.5:1 outline, with the height on a 2 um grid
set height [expr { 2.0 * ceil(max($height, $width / $aspect) / 2.0) }]
set width [expr { max($aspect * $height, ceil($width)) }]

# Keep the rows clear of the power ring
set core_offset [expr { $ring_depth + $core_space }]
set core_area [format "%.2f %.2f %.2f %.2f" $core_offset $core_offset \
  [expr { $width - $core_offset }] [expr { $height - $core_offset }]]

set reason [expr { $width_by_core >= $width_by_pads && $height_by_core >= $height_by_pads ? "core" : "pads" }]
puts "Die size: core $core_width x $core_height, pads N $count(north) S $count(south) E $count(east) W $count(west) ($total)"
puts [format "Die size: core needs %.2f x %.2f, pads need %.2f x %.2f, set by the %s" \
  $width_by_core $height_by_core $width_by_pads $height_by_pads $reason]
puts [format "Die size: die %.2f x %.2f at %.1f:1" $width $height $aspect]

set stream [open $output w]
puts $stream "export DIE_AREA = 0 0 [format %.2f $width] [format %.2f $height]"
puts $stream "export CORE_AREA = $core_area"
puts $stream "export CHIP_DIE_REASON = $reason"
close $stream
