# Clock report of the routed design

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/clock_report.spef
read_spef $::env(RESULTS_DIR)/clock_report.spef
set report [open $::env(REPORTS_DIR)/clock_report.txt w]

# Spread and mean of the register clock arrival at each corner, midway between early
# and late, as the sign-off helper measures it for the port budgets. Macros and clock
# gates are no registers here.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
puts $report "register clock arrival by corner: registers, least, mean, most, spread (ps)"
foreach clock {core_clk cfg_clk} {
    dict for {corner pins} [::clock_arrival::sinks $clock] {
        set values [dict values $pins]
        set least [tcl::mathfunc::min {*}$values]
        set most [tcl::mathfunc::max {*}$values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        puts $report [format "  %-9s %-5s %6d %8.1f %8.1f %8.1f %8.1f" $clock $corner [llength $values] \
                          $least $mean $most [expr {$most - $least}]]
    }
}

# Latency at the register and macro clock pins at each corner, derates included
foreach corner {slow fast} {
    with_output_to_variable latency { report_clock_latency -corner $corner -digits 1 }
    puts $report "\nclock latency at $corner\n$latency"
}

# Arrival at each macro clock pin, for the offset against its registers
puts $report "macro clock pins: earliest and latest arrival over the corners, ps"
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin {clk rclk wclk} {
        set found [get_pins -quiet [get_full_name [get_cells [$inst getName]]]/$pin]
        if {[llength $found]} {
            puts $report [format "  %-40s %8.1f %8.1f" [get_full_name $found] \
                              [get_property $found arrival_min_rise] [get_property $found arrival_max_rise]]
        }
    }
}

# Skew between registers joined by a path
with_output_to_variable skew { report_clock_skew -digits 1 }
puts $report "\nskew between registers joined by a path\n$skew"
close $report
puts "clock_report: written to $::env(REPORTS_DIR)/clock_report.txt"
