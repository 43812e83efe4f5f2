# Hand-off abstract and netlists

read_db $::env(CVA_ODB)
write_abstract_lef -bloat_occupied_layers $::env(CVA_LEF)

# Write the netlist for LVS with the physical cells and their supplies
write_verilog -include_pwr_gnd $::env(CVA_PHYSICAL_NETLIST)

# Leave taps, fill and decaps out of the routed netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp $::env(CVA_PHYSICAL_CELLS) [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(CVA_NETLIST)
puts "write_abstract: [llength $physical] physical cell types left out of the routed netlist"
