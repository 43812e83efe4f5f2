# Hand-off abstract and netlist

read_db $::env(CVA_ODB)
write_abstract_lef -bloat_occupied_layers $::env(CVA_LEF)
write_verilog $::env(CVA_NETLIST)
