# Netlist of a changed database

read_db $::env(CHECKPOINT)
source $::env(CASE)
write_verilog $::env(NETLIST)
