# Hand-off timing view of one corner

read_db $::env(CVA_ODB)
foreach lib $::env(CVA_VIEW_LIBS) {
    read_liberty $lib
}
read_spef $::env(CVA_SPEF)

# Read the functional constraints with the corner's grade
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_ROLE) $::env(CVA_VIEW_ROLE)
set ::clock_tree_built 1
source $::env(CVA_SDC)

# Measure the clock arrival at each clock's reference register, which the port
# budgets count from, behind the clock pin
set corner $::env(CVA_VIEW_CORNER)
set arrivals {}
foreach clock {core_clk cfg_clk} {
    set reference [lindex [at_mean_arrival $clock] end]
    set source [get_property [get_ports $clock] arrival_max_rise]
    set early [expr {[get_property $reference arrival_min_rise] - $source}]
    set late [expr {[get_property $reference arrival_max_rise] - $source}]
    lappend arrivals [format "%s %.1f ps early and %.1f ps late" $clock $early $late]
    puts "write_views: $corner $clock reference register [get_full_name $reference], early $early ps, late $late ps"
}

# Record each output's arrival with the grade's derates
set outputs [get_ports -filter "direction == output" *]
set derated {}
foreach port $outputs {
    dict set derated [get_full_name $port] [lmap property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
        get_property $port $property
    }]
}

write_timing_model -library_name cva_$corner $::env(CVA_VIEW_LIB)

# Write the derates' share of each output's arrival
# The timing model leaves the derates out of its clock-to-output arcs, though its
# checks carry them. The share is measured here, without the derates, and added to
# the arcs afterwards.
unset_timing_derate
set file [open $::env(CVA_VIEW_SHARES) w]
foreach port $outputs {
    set name [get_full_name $port]
    set plain [lmap property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
        get_property $port $property
    }]
    puts $file "$name [lmap with [dict get $derated $name] without $plain { format %.3f [expr {$with - $without}] }]"
}
close $file
puts "write_views: derate shares of [llength $outputs] outputs written to $::env(CVA_VIEW_SHARES)"

# Note the typical-only macros and the reference arrivals in the library comment
set note "cva at $corner with the automotive grade in force. Arcs through the SRAM and register-file\
    macros are estimates, because their views are typical only. The port budgets count from the\
    register clock arrival behind the clock pin: [join $arrivals {, }]."
set file [open $::env(CVA_VIEW_LIB)]
set text [read $file]
close $file
if {![regsub {\n  comment\s*:\s*"";} $text "\n  comment : \"$note\";" marked]} {
    error "write_views: no empty library comment to fill in $::env(CVA_VIEW_LIB)"
}
set file [open $::env(CVA_VIEW_LIB) w]
puts -nonewline $file $marked
close $file
puts "write_views: wrote $::env(CVA_VIEW_LIB)"
