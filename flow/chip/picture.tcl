# Layout picture from DEF

foreach lef $::env(CHIP_PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(CHIP_PICTURE_DEF)

# Draw the whole die, or the area asked for in more detail
if { [info exists ::env(CHIP_PICTURE_AREA)] && $::env(CHIP_PICTURE_AREA) != "" } {
  save_image -resolution 0.5 -area $::env(CHIP_PICTURE_AREA) $::env(CHIP_PICTURE)
} else {
  save_image -resolution 2.0 $::env(CHIP_PICTURE)
}
puts "Wrote $::env(CHIP_PICTURE)"
