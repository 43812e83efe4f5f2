# Placed view of the ECO layout

read_db $::env(CVA_ODB)
set block [ord::get_db_block]

# Drop the fill cells and the signal wires, which the flow adds only after placement
set fill 0
foreach inst [$block getInsts] {
    if {[string match FILLER_* [$inst getName]]} {
        odb::dbInst_destroy $inst
        incr fill
    }
}
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco_placed_def: $fill fill cells and the signal wires left out"
write_def $::env(CVA_DEF)
