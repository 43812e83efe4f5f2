# Scan chain stitching

set block [ord::get_db_block]

# Trace a clock pin back through buffers, inverters and clock gates to its port
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV|HB|ICG|CKINV)} [[$driver getMaster] getName]]} {
            break
        }
        set net [[$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]] getNet]
    }
    error "scan_stitch: [[$iterm getInst] getName] has no clock from a port"
}

# Sort the scan flops by clock, with their placed centres. Spare flops stay off
# the chains, since a metal fix stitches in the one that it uses.
set domains {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    dict lappend domains [clock_port [$inst findITerm CLK]] [list $inst $x $y]
}
set total 0
dict for {clock flops} $domains {
    set total [expr {$total + [llength $flops]}]
}

# Share the chains out by flop count, at least one for each clock.
# cfg_clk flops form their own chains, on the last scan ports.
set chain_count $::env(CVA_SCAN_CHAINS)
set cfg_chains [expr {max(1, round($chain_count * [llength [dict get $domains cfg_clk]] / double($total)))}]
set shares [list core_clk [expr {$chain_count - $cfg_chains}] cfg_clk $cfg_chains]
if {[lsort [dict keys $domains]] ne {cfg_clk core_clk}} {
    error "scan_stitch: scan flops on clocks [dict keys $domains]"
}

# Cut each clock's flops into bands from north to south. A chain runs east along the
# lower half of its band and back west along the upper half, so that it starts and
# ends near the scan ports on the west edge.
set chains {}
foreach {clock count} $shares {
    set flops [lsort -real -decreasing -index 2 [dict get $domains $clock]]
    set size [expr {int(ceil([llength $flops] / double($count)))}]
    for {set band 0} {$band < $count} {incr band} {
        set members [lsort -real -index 2 [lrange $flops [expr {$band * $size}] [expr {($band + 1) * $size - 1}]]]
        set half [expr {[llength $members] / 2}]
        set east [lsort -real -index 1 [lrange $members 0 [expr {$half - 1}]]]
        set west [lsort -real -decreasing -index 1 [lrange $members $half end]]
        lappend chains [list $clock [lmap flop [concat $east $west] { lindex $flop 0 }]]
    }
}

# Find the flops that the reset clears: with both resets asserted and the
# synchronizers bypassed, their D pins are constant
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports {scan_en core_rst_n cfg_rst_n}]
set cleared {}
dict for {clock flops} $domains {
    foreach flop $flops {
        lassign $flop inst x y
        set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name==D"]
        if {[sta::pin_sim_logic_value $pin] in {0 1}} {
            dict set cleared $inst [list $clock $x $y]
        }
    }
}
unset_case_analysis [get_ports {test_mode scan_en core_rst_n cfg_rst_n}]
puts "scan_stitch: [dict size $cleared] scan flops cleared by the reset"

# End each chain on the cleared flop of its clock nearest its last flop, so that
# scan_out is known from the reset on in functional mode. Most bands hold no
# cleared flop, so an end may come from a neighbouring band.
set ends {}
foreach chain $chains {
    lassign $chain clock flops
    set last [lindex $flops end]
    lassign [lrange [lsearch -inline -exact -index 0 [dict get $domains $clock] $last] 1 2] end_x end_y
    set best ""
    dict for {candidate place} $cleared {
        lassign $place candidate_clock x y
        if {$candidate_clock ne $clock || $candidate in $ends} {
            continue
        }
        set distance [expr {abs($x - $end_x) + abs($y - $end_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "scan_stitch: no cleared flop is left to end a $clock chain"
    }
    lappend ends $best
}
set chains [lmap chain $chains end $ends {
    lassign $chain clock flops
    list $clock [concat [lmap flop $flops { expr {$flop in $ends ? [continue] : $flop} }] [list $end]]
}]

# Hang each chain between its scan ports. SDFH has only QN, so every stage inverts.
proc port_net {name} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    if {$net eq "NULL"} {
        error "scan_stitch: $name has no net"
    }
    return $net
}
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set index 0
foreach chain $chains {
    lassign $chain clock flops
    set net [port_net scan_in\[$index\]]
    foreach flop $flops {
        set si [$flop findITerm SI]
        $si disconnect
        $si connect $net
        set net [[$flop findITerm QN] getNet]
    }

    # Rewire scan_out from its tie cell, behind any port buffer, to the last QN
    set out_net [port_net scan_out\[$index\]]
    set target [[ord::get_db_block] findBTerm scan_out\[$index\]]
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set target [[$iterm getInst] findITerm A]
        }
    }
    set old_net [$target getNet]
    $target disconnect
    $target connect $net
    foreach iterm [$old_net getITerms] {
        if {[string match TIE* [[[$iterm getInst] getMaster] getName]] && [llength [$old_net getITerms]] == 1} {
            odb::dbInst_destroy [$iterm getInst]
        }
    }
    if {![llength [$old_net getITerms]] && ![llength [$old_net getBTerms]]} {
        odb::dbNet_destroy $old_net
    }

    puts $report [format "%2d %-8s %5d %s %s" $index $clock [llength $flops] \
                      [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    incr index
}
close $report
puts "scan_stitch: [llength $chains] chains over $total flops, [lindex $shares 3] on cfg_clk"
