# A stage's database as a netlist for simulation, scan ports included

read_db $::env(NETLIST_ODB)
write_verilog $::env(NETLIST_OUT)
