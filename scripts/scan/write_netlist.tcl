# Netlist of a placed database

read_db $::env(ODB)
write_verilog $::env(NETLIST)
puts "netlist: $::env(NETLIST) from $::env(ODB)"
