# Hold buffers moved to the early branches

# Hold repair pads a register's D pin, so a chain of hold buffers behind a merge
# gate delays every input of that gate, the setup-critical one too. At 900 MHz the
# qry_tvalid paths into u_stream_in carried six or seven such buffers (245 ps at SS)
# after the gate where qry_tdata joins. For each setup-critical register whose D
# pin has such a chain, the chain moves in front of each other input of the gate,
# where it pads the short paths that needed it, and the critical input goes
# straight through. Hold repair runs again after it.

proc hold_branch_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc hold_branch_arrival {pin} {
    return [tcl::mathfunc::max [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]
}

proc hold_branch_early {pin} {
    return [tcl::mathfunc::min [get_property $pin arrival_min_rise] [get_property $pin arrival_min_fall]]
}

proc hold_branch_pin {name} {
    return [get_pins [string map {[ \\[ ] \\]} $name]]
}

set block [ord::get_db_block]
set critical_ps $::env(CVA_HOLD_BRANCH_SLACK)
set keep_ps 20.0
set hold_keep_ps 15.0
set moved 0
set endpoints 0
set skipped 0
set serial 0
set registers [lmap inst [$block getInsts] { expr {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] ? $inst : [continue]} }]
foreach inst $registers {
    set d_pin [$inst findITerm D]
    if {$d_pin eq "NULL" || [$d_pin getNet] eq "NULL"} {
        continue
    }
    set d_name "[$inst getName]/D"
    set d_sta [hold_branch_pin $d_name]
    if {$d_sta eq "" || [get_property $d_sta slack_max] >= $critical_ps} {
        continue
    }

    # Walk back through the chain of hold buffers, each with one load
    set chain {}
    set net [$d_pin getNet]
    while {1} {
        set driver [hold_branch_driver $net]
        if {$driver eq "" || [llength [$net getITerms]] != 2} {
            break
        }
        set cell [$driver getInst]
        if {![string match hold* [$cell getName]] || ![string match BUF* [[$cell getMaster] getName]]} {
            break
        }
        set chain [linsert $chain 0 $cell]
        set net [[$cell findITerm A] getNet]
    }
    if {[llength $chain] < 2 || $driver eq ""} {
        continue
    }
    set gate [$driver getInst]
    if {[[$gate getMaster] isBlock] || [regexp {^(SDF|DFF)} [[$gate getMaster] getName]]} {
        continue
    }
    set merge_net $net

    # Find the critical input of the gate and check that every other input can take
    # the chain's delay
    set chain_input [hold_branch_pin "[[lindex $chain 0] getName]/A"]
    set chain_ps [expr {[hold_branch_arrival $d_sta] - [hold_branch_arrival $chain_input]}]
    set chain_early_ps [expr {[hold_branch_early $d_sta] - [hold_branch_early $chain_input]}]
    set inputs {}
    foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set pin [hold_branch_pin "[$gate getName]/[[$iterm getMTerm] getName]"]
            lappend inputs [list [get_property $pin slack_max] [get_property $pin slack_min] $iterm]
        }
    }
    set inputs [lsort -real -index 0 $inputs]
    if {[llength $inputs] < 2} {
        continue
    }

    # The critical input must hold without the chain, and each other input that
    # needs the chain for hold must take its delay in setup
    if {[lindex $inputs 0 1] - $chain_early_ps < $hold_keep_ps} {
        incr skipped
        continue
    }
    set others {}
    set fits 1
    foreach entry [lrange $inputs 1 end] {
        lassign $entry setup hold
        if {$hold - $chain_early_ps >= $hold_keep_ps} {
            continue
        }
        if {$setup - $chain_ps < $keep_ps} {
            set fits 0
        }
        lappend others $entry
    }
    if {!$fits} {
        incr skipped
        continue
    }

    # Take the chain off the D pin
    set masters [lmap cell $chain { $cell getMaster }]
    foreach cell $chain {
        set out [[$cell findITerm Y] getNet]
        odb::dbInst_destroy $cell
        if {[llength [$out getITerms]] <= 1} {
            odb::dbNet_destroy $out
        }
    }
    $d_pin connect $merge_net

    # Put a copy in front of each other input, beside the gate
    lassign [$gate getLocation] x y
    foreach entry $others {
        set iterm [lindex $entry 2]
        set net [$iterm getNet]
        $iterm disconnect
        foreach master $masters {
            set buffer [odb::dbInst_create $block $master hold_branch_$serial]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            [$buffer findITerm A] connect $net
            set net [odb::dbNet_create $block net_hold_branch_$serial]
            [$buffer findITerm Y] connect $net
            incr serial
        }
        $iterm connect $net
    }
    incr endpoints
    incr moved [llength $chain]
    puts [format "hold_branches: %s: %d hold buffers (%.1f ps) moved to %d inputs of %s, %s straight through" \
              $d_name [llength $chain] $chain_ps [llength $others] [$gate getName] \
              [[[lindex $inputs 0 2] getMTerm] getName]]
}
puts "hold_branches: $endpoints endpoints under $critical_ps ps of setup slack, $moved hold buffers taken off and $serial placed, $skipped left where the critical input needs the chain for hold or another input cannot take its delay"
