# Host link arriving late

source sdc/fsc_chip_func.sdc

# Leave the host inputs 0.1 ns of their 10 ns period
set_input_delay -clock host_clk -max 9.9 [get_ports {host_data[*] host_valid}]
