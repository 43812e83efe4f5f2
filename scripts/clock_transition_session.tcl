# Transition at every pin of the clock network, in one mode and corner

foreach name {CT_LEFS CT_LIBS CT_NETLIST CT_SPEF CT_SDC CT_OUT SIGNOFF_MODE SIGNOFF_CORNER SIGNOFF_ROLE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "clock_transition_session: FAIL: $name is not set"
        exit 1
    }
    set ::$name $::env($name)
}
if {[info exists ::env(CT_VARS)]} {
    foreach name $::env(CT_VARS) {
        set ::$name $::env($name)
    }
}
puts "clock_transition_session: mode $::SIGNOFF_MODE, corner $::SIGNOFF_CORNER ($::SIGNOFF_ROLE)"

# The corner's libraries, the final netlist, its extracted wires and the mode's
# constraints
source [file join [file dirname [file normalize [info script]]] timed_layout.tcl]
read_timed_layout clock_transition_session $::CT_LEFS $::CT_LIBS $::CT_NETLIST $::CT_SPEF $::CT_SDC
set_propagated_clock [all_clocks]

# Every pin on a net of the clock network: tree buffers and inverters, clock gates
# and the clock pins of registers and macros. Each line gives the pin, its clocks,
# its slowest transition over both edges in ps, and the pin's direction.
set out [open $::CT_OUT w]
puts $out "# clock_transition_session: mode $::SIGNOFF_MODE corner $::SIGNOFF_CORNER role $::SIGNOFF_ROLE"
set unit [sta::time_sta_ui 1e-12]
set seen {}
set nets 0
foreach db_net [sta::find_all_clk_nets] {
    incr nets
    set net [get_nets [$db_net getName]]
    foreach pin [get_pins -quiet -of_objects $net] {
        set name [get_full_name $pin]
        if {[dict exists $seen $name]} {
            continue
        }
        dict set seen $name 1
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) / $unit}]
        set clocks [lsort [lmap clock [get_property $pin clocks] { get_name $clock }]]
        puts $out [format "pin %s %s %.2f %s" $name [join $clocks ,] $slew [get_property $pin direction]]
    }
}

# A spare flop is free when every input is on a tie cell's net and its output is
# open. The clock pin of a free spare is tied and left out, and a used spare's counts.
proc free_spare {cell} {
    foreach pin [get_pins -quiet -of_objects $cell] {
        set net [get_nets -quiet -of_objects $pin]

        # The timer gives an open pin the net NULL
        if {$net eq "NULL"} {
            set net ""
        }
        set direction [get_property $pin direction]
        if {$direction eq "input"} {
            if {$net eq ""} {
                return 0
            }
            set tied 0
            foreach other [get_pins -quiet -of_objects $net] {
                if {[get_property $other direction] eq "output"
                    && [string match TIE* [get_property [get_cells -of_objects $other] ref_name]]} {
                    set tied 1
                }
            }
            if {!$tied} {
                return 0
            }
        } elseif {$direction eq "output" && $net ne "" && [llength [get_pins -quiet -of_objects $net]] > 1} {
            return 0
        }
    }
    return 1
}

# The register clock pins that timing knows, so that the list can be held to them
set register_pins 0
set free_spare_pins 0
foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match spare_* [get_full_name $cell]] && [free_spare $cell]} {
        incr free_spare_pins
        continue
    }
    incr register_pins
    if {![dict exists $seen [get_full_name $pin]]} {
        puts $out "missing [get_full_name $pin]"
    }
}
puts $out "nets $nets"
puts $out "register_clock_pins $register_pins"
puts $out "free_spare_clock_pins $free_spare_pins"
puts $out "end"
close $out
puts "clock_transition_session: [dict size $seen] pins on $nets clock nets written to $::CT_OUT"
