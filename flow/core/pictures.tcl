# Stage picture

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/$::env(CORE_STAGE).def

# Draw the whole die without the supply nets, which hide the cells
save_image -width 3000 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(REPORTS_DIR)/$::env(CORE_STAGE).png
puts "Wrote $::env(REPORTS_DIR)/$::env(CORE_STAGE).png"
