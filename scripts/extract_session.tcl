# Extract the final layout's wires, with the kit's via resistances

foreach name {EX_LEFS EX_DEF EX_RULES EX_SETRC EX_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "extract_session: FAIL: $name is not set"
        exit 1
    }
}
foreach lef $::env(EX_LEFS) {
    read_lef $lef
}
read_def $::env(EX_DEF)

# The technology LEF gives the cut layers no resistance. The kit's wire setup gives
# each via's in kilohms: read it from there and set it on the cut layers in ohms.
set setrc [open $::env(EX_SETRC)]
set cuts 0
foreach line [split [read $setrc] "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$} $line -> via kilohms]} {
        set layer [[ord::get_db_tech] findLayer $via]
        if {$layer eq "NULL"} {
            puts "extract_session: FAIL: the kit's via $via is no layer of the technology"
            exit 1
        }
        $layer setResistance [expr {$kilohms * 1000.0}]
        puts [format "extract_session: %s at %.1f ohm a cut" $via [expr {$kilohms * 1000.0}]]
        incr cuts
    }
}
close $setrc
if {$cuts == 0} {
    puts "extract_session: FAIL: no via resistance read from $::env(EX_SETRC)"
    exit 1
}
extract_parasitics -ext_model_file $::env(EX_RULES)
write_spef $::env(EX_SPEF)
puts "extract_session: written to $::env(EX_SPEF)"
