# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Follow a net through buffers and inverters to the flops whose D pin it reaches
proc flops_behind {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match {DFF*} $master] && [[$iterm getMTerm] getName] eq "D"} {
                lappend found $inst
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            }
        }
    }
    return $found
}
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
}

# Leave the reset synchronizers off the chains: their first stages read a reset
# port, their second stages read a first stage
set synchronizers {}
foreach port {core_rst_n cfg_rst_n} {
    foreach first [flops_behind [[$block findBTerm $port] getNet]] {
        lappend synchronizers $first {*}[flops_behind [output_net $first]]
    }
}
set synchronizers [lsort -unique $synchronizers]
puts "scan_swap: [llength $synchronizers] synchronizer flops stay plain: [lmap inst $synchronizers { $inst getName }]"
if {[llength $synchronizers] != 4} {
    error "scan_swap: expected two synchronizer stages on each reset"
}

# Replace every other flop by its scan twin, with SE on scan_en and SI on its own QN
# until the chains are stitched after global placement. The twin has two pins more,
# so the instance is made anew under the same name.
set scan_en [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} {
        continue
    }
    if {$inst in $synchronizers} {
        continue
    }
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    if {![dict exists $pins QN]} {
        dict set pins QN [odb::dbNet_create $block scan_qn_$swapped]
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
    dict for {pin net} $pins {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SE] connect $scan_en
    [$twin findITerm SI] connect [dict get $pins QN]
    incr swapped
}

# Stop on a flop that has no scan twin
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match {DFF*} $master] && $inst ni $synchronizers} {
        error "scan_swap: [$inst getName] ($master) has no scan twin"
    }
}
puts "scan_swap: $swapped flops swapped"
