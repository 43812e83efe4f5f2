# Scan enable from shift to capture, at one corner

# Check the environment
foreach name {SCAN_ENABLE_LEFS SCAN_ENABLE_LIBS SCAN_ENABLE_NETLIST SCAN_ENABLE_SPEF SCAN_ENABLE_SDC
              SCAN_ENABLE_MIN_PS SCAN_ENABLE_MAX_PS SCAN_ENABLE_OUT SIGNOFF_CORNER SIGNOFF_ROLE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "scan_enable_session: FAIL: $name is not set"
        exit 1
    }
}
set corner $::env(SIGNOFF_CORNER)
set role $::env(SIGNOFF_ROLE)
puts "scan_enable_session: corner $corner ($role)"

# Read the corner's libraries, the final netlist, its parasitics and shift mode
source [file join [file dirname [file normalize [info script]]] timed_layout.tcl]
read_timed_layout scan_enable_session $::env(SCAN_ENABLE_LEFS) $::env(SCAN_ENABLE_LIBS) $::env(SCAN_ENABLE_NETLIST) \
    $::env(SCAN_ENABLE_SPEF) [list $::env(SCAN_ENABLE_SDC)]
set_propagated_clock [all_clocks]

# Free scan_en and give it the tester's window after the shift edge. Shift mode
# holds it at 1, which would leave every path from it untimed.
unset_case_analysis [get_ports scan_en]
set_input_delay -clock core_clk -max $::env(SCAN_ENABLE_MAX_PS) [get_ports scan_en]
set_input_delay -clock core_clk -min $::env(SCAN_ENABLE_MIN_PS) [get_ports scan_en]

# Collect the scan enable pins of scan flops and clock gates
set kinds {}
foreach {kind pattern} {flop SDFH* gate ICG*} {
    set cells [get_cells -quiet -hierarchical -filter "ref_name =~ $pattern"]
    foreach pin [get_pins -quiet -of_objects $cells -filter "name == SE"] {
        dict set kinds [get_full_name $pin] $kind
    }
}
puts "scan_enable_session: [dict size $kinds] scan enable pins"

# A spare flop is free when its scan enable is on a tie cell's net and no output
# is connected. It is left out of the count, because the ECO that uses it wires it.
proc free_spare {pin} {
    set cell [get_cells -of_objects $pin]
    if {![string match spare_* [get_full_name $cell]]} {
        return 0
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} {
        return 0
    }
    set tied 0
    foreach other [get_pins -quiet -of_objects $net] {
        if {[get_property $other direction] eq "output"
            && [string match TIE* [get_property [get_cells -of_objects $other] ref_name]]} {
            set tied 1
        }
    }
    foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        set out_net [get_nets -quiet -of_objects $output]
        if {$out_net ne "" && $out_net ne "NULL" && [llength [get_pins -quiet -of_objects $out_net]] > 1} {
            return 0
        }
    }
    return $tied
}

# Take the latest or earliest arrival at a pin over both edges, in ps
proc arrival {pin delay} {
    set rise [get_property $pin arrival_${delay}_rise]
    set fall [get_property $pin arrival_${delay}_fall]
    return [expr {$delay eq "max" ? max($rise, $fall) : min($rise, $fall)}]
}

# Time every endpoint from scan_en, one path each, late and early
set count [expr {2 * [dict size $kinds] + 1000}]
set results {}
foreach {side delay} {late max early min} {
    set ends [find_timing_paths -from [get_ports scan_en] -path_delay $delay \
                  -group_path_count $count -endpoint_path_count 1 -unique_paths_to_endpoint]
    puts "scan_enable_session: $side: [llength $ends] endpoints from scan_en"
    foreach end $ends {
        set name [get_full_name [$end pin]]
        dict set results $name $side [list [sta::time_sta_ui [$end slack]] [arrival [$end pin] $delay]]
    }
}

# Write the listing: each pin's slack and arrival on both sides in ps
set out [open $::env(SCAN_ENABLE_OUT) w]
puts $out "# scan_enable_session: corner $corner role $role"
puts $out "unit_ps [sta::time_sta_ui 1e-12]"
puts $out "window $::env(SCAN_ENABLE_MIN_PS) $::env(SCAN_ENABLE_MAX_PS)"
foreach clock {core_clk cfg_clk} {
    puts $out "clock $clock [get_property [get_clocks $clock] period]"
}
dict for {name kind} $kinds {
    if {[dict exists $results $name late] && [dict exists $results $name early]} {
        lassign [dict get $results $name late] setup late
        lassign [dict get $results $name early] hold early
        puts $out [format "pin %s %s %.2f %.2f %.2f %.2f" $kind $name $setup $late $hold $early]
    } elseif {[free_spare [get_pins $name]]} {
        puts $out "spare $kind $name"
    } else {
        set net [get_nets -quiet -of_objects [get_pins $name]]
        if {$net eq "" || $net eq "NULL"} {
            set net none
        } else {
            set net [get_full_name $net]
        }
        puts $out "unreached $kind $name $net"
    }
}
dict for {name sides} $results {
    if {[dict exists $kinds $name]} {
        continue
    }
    dict for {side values} $sides {
        puts $out [format "other %s %s %.2f %.2f" $side $name {*}$values]
    }
}
puts $out "end"
close $out

# Keep the worst path of each side in the log
report_checks -from [get_ports scan_en] -path_delay max -format full_clock_expanded
report_checks -from [get_ports scan_en] -path_delay min -format full_clock_expanded
puts "scan_enable_session: listing written to $::env(SCAN_ENABLE_OUT)"
