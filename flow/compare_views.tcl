# Port slacks of the block, flat or as its views

set corner $::env(CVA_VIEW_CORNER)
set session $::env(CVA_COMPARE_SIDE)
foreach lib $::env(CVA_VIEW_LIBS) {
    read_liberty $lib
}

if {[string match flat* $session]} {
    # Time the routed block with its parasitics and the sign-off constraints
    read_db $::env(CVA_ODB)
    read_spef $::env(CVA_SPEF)
    set ::env(SIGNOFF_MODE) func
    set ::env(SIGNOFF_ROLE) $::env(CVA_VIEW_ROLE)
    set ::clock_tree_built 1

    # The raw flat timing drives the clock pins as the top does, ideally: the
    # sign-off constraints put the data inputs' driving cell on the clock ports too,
    # and its delay, derated early for the launch and late for the capture, and its
    # slew down the tree cost every port about 4 ps at SS that the top, with no
    # driver on its clocks, cannot show.
    if {$session eq "flat_raw"} {
        rename set_driving_cell sdc_set_driving_cell
        proc set_driving_cell {args} {
            set ports [lmap port [lindex $args end] {
                expr {[get_full_name $port] in {core_clk cfg_clk} ? [continue] : $port}
            }]
            sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
        }
    }
    source $::env(CVA_SDC)

    # Drop the common clock path credit for the raw flat timing. The top has the
    # output register's and the reference register's clock paths in separate arcs,
    # so it cannot give that credit.
    if {$session eq "flat_raw"} {
        set ::sta_crpr_enabled 0
    }
} else {
    # Read the abstract and the timing view, and wrap the block in a top of its pins
    read_lef $::env(CVA_TECH_LEF)
    read_lef $::env(CVA_LEF)
    read_liberty $::env(CVA_VIEW_LIB)
    set file [open $::env(CVA_LEF)]
    set lef [read $file]
    close $file
    set widths {}
    set directions {}
    foreach {- name direction use} [regexp -all -inline {\n  PIN (\S+)\n    DIRECTION (\S+) ;\n    USE (SIGNAL|CLOCK)} $lef] {
        set base $name
        set bit -1
        regexp {^(.*)\[(\d+)\]$} $name -> base bit
        dict set directions $base [string map {INPUT input OUTPUT output INOUT inout} $direction]
        dict set widths $base [expr {max($bit, [expr {[dict exists $widths $base] ? [dict get $widths $base] : -1}])}]
    }
    set top [file join $::env(CVA_COMPARE_DIR) cva_top_$corner.v]
    set file [open $top w]
    puts $file "module cva_top ([join [dict keys $widths] {, }]);"
    dict for {base width} $widths {
        puts $file "  [dict get $directions $base] [expr {$width >= 0 ? "\[$width:0\] " : ""}]$base;"
    }
    puts $file "  cva u_cva ([join [lmap base [dict keys $widths] { string cat .$base ($base) }] {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $top
    link_design cva_top

    # Take the reference clock arrivals from the view's comment
    if {![regexp {core_clk ([-0-9.]+) ps early and ([-0-9.]+) ps late, cfg_clk ([-0-9.]+) ps early and ([-0-9.]+) ps late} \
              [exec grep -m1 -E {^  comment\s*:} $::env(CVA_VIEW_LIB)] -> core_early core_late cfg_early cfg_late]} {
        error "compare_views: no reference clock arrivals in $::env(CVA_VIEW_LIB)"
    }
    set arrival [dict create core_clk [list $core_early $core_late] cfg_clk [list $cfg_early $cfg_late]]
    puts "compare_views: $corner reference arrivals $arrival"
    source $::env(CVA_TOP_SDC)
}

# Leave out the paths from the reset ports, which have only a bound on the block
# and none at the top
set_false_path -from [get_ports {core_rst_n cfg_rst_n}]

# Write the worst setup and hold slack of every port with a budget
set out [open [file join $::env(CVA_COMPARE_DIR) ${session}_$corner.txt] w]
set count 0
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[regexp {^(core_clk|cfg_clk|core_rst_n|cfg_rst_n|scan_|test_mode|VDD|VSS)} $name]} {
        continue
    }
    puts $out [format "%s %s %.2f %.2f" $name [get_property $port direction] \
                   [get_property $port slack_max] [get_property $port slack_min]]
    incr count
}
close $out
puts "compare_views: $session $corner, $count ports written"
