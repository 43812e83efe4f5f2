# Clock report of the routed design

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES)
set report [open $::env(REPORTS_DIR)/clock_report.txt w]

# Latency at the register clock pins, earliest early to latest late, derates included
with_output_to_variable latency { report_clock_latency -digits 1 }
puts $report "register clock latency\n$latency"

# Arrival at each macro clock pin, for the offset against its registers
puts $report "macro clock pins: early and late arrival, ps"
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
