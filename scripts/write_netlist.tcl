# Netlist from a layout database

# Read the database named by the caller
set database $::env(NETLIST_DB)
set netlist $::env(NETLIST_OUT)
puts "Reading $database"
read_db $database

# Write the logical netlist
write_verilog $netlist
puts "Wrote $netlist"
