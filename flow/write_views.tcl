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

write_timing_model -library_name cva_$corner $::env(CVA_VIEW_LIB)

# Note the typical-only macros and the reference arrivals in the library comment
set note "cva at $corner with the automotive grade in force. Arcs through the SRAM and register-file\
    macros are estimates, because their views are typical only. The port budgets count from the\
    register clock arrival behind the clock pin: [join $arrivals {, }]."
set file [open $::env(CVA_VIEW_LIB)]
set text [read $file]
close $file
set marked [string map [list {comment : "";} "comment : \"$note\";"] $text]
if {[string length $marked] == [string length $text]} {
    error "write_views: no empty library comment to fill in $::env(CVA_VIEW_LIB)"
}
set file [open $::env(CVA_VIEW_LIB) w]
puts -nonewline $file $marked
close $file
puts "write_views: wrote $::env(CVA_VIEW_LIB)"
