# Stage DEF

read_db $::env(RESULTS_DIR)/$::env(CORE_STAGE).odb
write_def $::env(RESULTS_DIR)/$::env(CORE_STAGE).def
puts "Wrote $::env(CORE_STAGE).def"
