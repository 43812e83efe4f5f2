# Clock arrivals of a timing view session

read_db $::env(CVA_ODB)
foreach lib $::env(CVA_VIEW_LIBS) {
    read_liberty $lib
}
read_spef $::env(CVA_SPEF)

# Read the view constraints with the corner's grade, as the view writer does
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_ROLE) $::env(CVA_VIEW_ROLE)
set ::clock_tree_built 1
source $::env(CVA_SDC)

set corner $::env(CVA_VIEW_CORNER)
set out [open $::env(CVA_ARRIVALS) w]
set registers [open $::env(CVA_ARRIVAL_PINS) w]
puts $out "release $::env(CVA_RELEASE)"
puts $out "corner $corner"
puts $out "role $::env(CVA_VIEW_ROLE)"
puts $out "database $::env(CVA_ODB)"
puts $out "parasitics $::env(CVA_SPEF)"
puts $out "registers $::env(CVA_ARRIVAL_PINS)"

foreach clock {core_clk cfg_clk} {
    # Read the clock's source latency from the timer's own report
    with_output_to_variable text { report_clock_latency -clock $clock -digits 3 }
    if {![regexp -line {^\s*([-0-9.]+)\s+([-0-9.]+)\s+source latency} $text -> source_early source_late]} {
        error "view_arrivals: no source latency line for $clock in report_clock_latency"
    }
    puts $out [format "clock %s source_latency %.3f %.3f" $clock $source_early $source_late]

    # Measure the reference register as the view writer does: its arrival minus the
    # clock port's arrival
    set reference [lindex [at_mean_arrival $clock] end]
    set port_early [get_property [get_ports $clock] arrival_min_rise]
    set port_late [get_property [get_ports $clock] arrival_max_rise]
    set pin_early [get_property $reference arrival_min_rise]
    set pin_late [get_property $reference arrival_max_rise]
    puts $out [format "clock %s port %.3f %.3f" $clock $port_early $port_late]
    puts $out [format "clock %s reference %s %.3f %.3f" $clock [get_full_name $reference] \
                   [expr {$pin_early - $port_late}] [expr {$pin_late - $port_late}]]
    puts $out [format "clock %s reference_pin_arrival %.3f %.3f" $clock $pin_early $pin_late]

    # Take the mean and the extremes over the register set of sign-off's clock arrival procedures
    set found [::clock_arrival::sinks $clock]
    if {[dict size $found] != 1} {
        error "view_arrivals: expected the registers of one corner for $clock, got [dict size $found]"
    }
    set arrivals {}
    dict for {pin time} [lindex $found 1] {
        dict set arrivals [get_full_name $pin] $time
    }
    set ranked [lsort -real -stride 2 -index 1 $arrivals]
    set mean [mean_clock_arrival $clock]
    set reference_name [get_full_name $reference]
    set reference_mean [dict get $arrivals $reference_name]
    puts $out [format "clock %s mean %.3f %d" $clock $mean [dict size $arrivals]]
    puts $out [format "clock %s reference_mean %.3f" $clock $reference_mean]
    puts $out [format "clock %s least %.3f %s" $clock [lindex $ranked 1] [lindex $ranked 0]]
    puts $out [format "clock %s most %.3f %s" $clock [lindex $ranked end] [lindex $ranked end-1]]

    # Count the macro clock pins that that set keeps, and give the extremes
    # of the flops alone
    set block [ord::get_db_block]
    set macros 0
    set flops {}
    foreach {name time} $ranked {
        set inst [$block findInst [string range $name 0 [string last / $name]-1]]
        if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
            incr macros
        } else {
            lappend flops $name $time
        }
    }
    puts $out [format "clock %s macro_pins %d" $clock $macros]
    puts $out [format "clock %s least_flop %.3f %s" $clock [lindex $flops 1] [lindex $flops 0]]
    puts $out [format "clock %s most_flop %.3f %s" $clock [lindex $flops end] [lindex $flops end-1]]

    # Write every register's arrival with the clock net at its pin
    foreach {name time} $ranked {
        puts $registers [format "%s %s %.3f %s" $clock $name $time [get_full_name [get_nets -of_objects [get_pins $name]]]]
    }

    # State where the source latency is counted
    if {abs($port_late - $source_late) < 0.01 && abs($port_early - $source_early) < 0.01} {
        set port_note "the clock port's arrival is the source latency, so the view writer's figures leave it out"
    } else {
        set port_note "the clock port's arrival differs from the source latency"
    }
    if {abs($reference_mean - ($pin_early + $pin_late) / 2.0) < 0.01} {
        set arrival_note "sign-off's clock arrival procedures' register arrivals count from the clock edge with the source latency in them"
    } else {
        set arrival_note "sign-off's clock arrival procedures' register arrivals differ from the timer's pin arrivals"
    }
    puts $out [format "note %s source latency %.1f ps: %s, and %s" $clock $source_late $port_note $arrival_note]
    puts "view_arrivals: $corner $clock reference $reference_name, register mean [format %.1f $mean] ps\
        over [dict size $arrivals] registers"
}
close $out
close $registers
puts "view_arrivals: wrote $::env(CVA_ARRIVALS)"
