# Layout picture from DEF

foreach lef $::env(CHIP_PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(CHIP_PICTURE_DEF)

# Draw the whole die
save_image -resolution 2.0 $::env(CHIP_PICTURE)
puts "Wrote $::env(CHIP_PICTURE)"
