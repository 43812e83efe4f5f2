# Database and netlist of a DEF

foreach lef $::env(CVA_ECO_LEFS) {
    read_lef $lef
}
read_def $::env(CVA_DEF)
write_db $::env(CVA_ODB)

# Leave the cells without signal pins (fill, decap, taps) out of the netlist, as the
# flow's final netlist does
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signal 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                set signal 1
                break
            }
        }
        if {!$signal} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(CVA_NETLIST)
