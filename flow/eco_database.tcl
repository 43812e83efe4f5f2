# Database and netlist of a DEF

foreach lef $::env(CVA_ECO_LEFS) {
    read_lef $lef
}
read_def $::env(CVA_DEF)

# Give the database the layer and via resistance that the flow's stages give theirs:
# the Liberty first, which sets the units, then the platform's settings and the
# final stage's M8 and M9 values. The technology LEF gives no layer a resistance,
# and the parasitics extracted from a database without these carry about a third
# more resistance than the layout has. With CVA_ECO_RC empty the database keeps the
# LEF's values, as release 2.0.1's hand-off had them; that is kept only to show the
# parasitics check failing.
if {[info exists ::env(CVA_ECO_RC)] && $::env(CVA_ECO_RC) ne ""} {
    foreach lib $::env(CVA_ECO_LIBS) {
        read_liberty $lib
    }
    foreach settings $::env(CVA_ECO_RC) {
        source $settings
    }
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] in {ROUTING CUT} && [string match {[MV][0-9]} [$layer getName]]} {
            if {[$layer getResistance] <= 0 && [$layer getName] ni {V0 V9}} {
                error "eco_database: [$layer getName] has no resistance after $::env(CVA_ECO_RC)"
            }
            puts [format "eco_database: %s %s resistance %.4g ohm" [$layer getName] \
                      [expr {[$layer getType] eq "CUT" ? "cut" : "square"}] [$layer getResistance]]
        }
    }
} else {
    puts "eco_database: no resistance settings read; the layers keep the technology LEF's, which has none"
}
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
