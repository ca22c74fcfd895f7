# Stage database to DEF

read_db $::env(CHIP_STAGE_ODB)
write_def $::env(CHIP_STAGE_DEF)
puts "Wrote $::env(CHIP_STAGE_DEF)"
