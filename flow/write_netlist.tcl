# Stage netlist

read_db $::env(CVA_ODB)
write_verilog $::env(CVA_NETLIST)
