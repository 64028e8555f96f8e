# Netlist from a database
read_db $::env(DATABASE)
write_verilog $::env(NETLIST)
