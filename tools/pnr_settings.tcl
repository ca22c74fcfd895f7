# Router settings kept in the database

# Turn off the repairs against crosstalk
# No limit asks for them, and at one top they added 17,000 buffers and
# overflowed the global route. The setting is kept in the database, so it
# is made once, on the synthesized netlist, and holds for every later step.
set_signoff_parts -noise_cures 0
puts "Router parts set apart: [get_signoff_parts]"

# Price area low against period
# The core has more free rows than cells, and at the default price setup
# repair stopped 0.47 ns short. Closing the reachable endpoints as well
# keeps the failing count down while the worst path stays open.
set_opt_config -area_per_period 10 -close_reachable 1
