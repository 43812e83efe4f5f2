# Functional ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set db [ord::get_db]
set log [open $::env(REPORTS_DIR)/eco_layout.txt w]
proc note {text} {
    puts $::log $text
    puts "eco_layout: $text"
}

# Time the layout on its extracted wires, at each corner
proc worst_slack {corner delay} {
    set slack ""
    foreach path [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1] {
        set value [get_property $path slack]
        if {$slack eq "" || $value < $slack} {
            set slack $value
        }
    }
    return $slack
}
proc timing_line {label} {
    extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
    set line [format "%-7s" $label]
    foreach corner {slow fast} {
        append line [format "  %s setup %7.1f ps hold %6.1f ps" $corner \
                         [worst_slack $corner max] [worst_slack $corner min]]
    }
    return $line
}
note [timing_line before]

# Note every cell as the release has it
set start {}
foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    dict set start [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getPlacementStatus]]
}

# Keep the trunk layers and rule, and open an incremental route before any edit
source $::env(FASTROUTE_TCL)
source $::env(CVA_FLOW_DIR)/route_start.tcl
global_route -start_incremental

# Apply the edit list of the cone comparison
proc named_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
    }
    return $net
}
proc join_pin {inst pin net_name} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco_layout: [[$inst getMaster] getName] has no pin $pin"
    }
    set net [named_net $net_name]
    $iterm connect $net
    lappend ::touched $net
}
set touched {}
set endpoints {}
set added {}
set registers {}
set old_nets {}
set edits [open $::env(CVA_ECO_PATCH)]
while {[gets $edits line] >= 0} {
    set words [split $line " "]
    switch [lindex $words 0] {
        cell {
            lassign $words kind name master
            set inst [odb::dbInst_create $block [$db findMaster $master] $name]
            foreach connection [lrange $words 3 end] {
                join_pin $inst {*}[split $connection =]
            }
            lappend added $inst
        }
        register {
            lassign $words kind name master clock
            if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> size vt]} {
                error "eco_layout: $name ($master) has no scan twin"
            }
            set inst [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
            foreach connection [lrange $words 4 end] {
                join_pin $inst {*}[split $connection =]
            }
            lappend added $inst
            lappend registers $inst $clock
            lappend endpoints [$inst findITerm D]
        }
        connect {
            lassign $words kind name pin net
            join_pin [$block findInst $name] $pin $net
        }
        rewire {
            lassign $words kind name pin net
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "eco_layout: $name is not in the layout"
            }
            set iterm [$inst findITerm $pin]
            set old [$iterm getNet]
            $iterm disconnect
            lappend touched $old
            lappend old_nets $old
            join_pin $inst $pin $net
            lappend endpoints $iterm
        }
        default {
            error "eco_layout: the edit list holds '$line'"
        }
    }
}
close $edits
note "[llength $added] cells added, [llength $old_nets] register inputs rewired"

# Sweep the gates that no longer drive anything, back through their inputs
proc loads_of {net} {
    expr {[llength [$net getBTerms]] + [llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]]}
}
set removed {}
set gone {}
set queue $old_nets
while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $gone $net] || [loads_of $net]} {
        continue
    }
    set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }]
    foreach driver $drivers {
        set master [$driver getMaster]
        if {[$master isBlock] || [regexp {^(DFF|SDF|ICG|TAPCELL)} [$master getName]] || [$driver isDoNotTouch]} {
            continue
        }
        set busy 0
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loads_of [$iterm getNet]]} {
                set busy 1
            }
        }
        if {$busy} {
            continue
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend queue [$iterm getNet]
                lappend touched [$iterm getNet]
            }
        }
        lappend removed [list [$driver getName] [$master getName]]
        odb::dbInst_destroy $driver
    }
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        dict set gone $net 1
        odb::dbNet_destroy $net
    }
}
note "[llength $removed] cells swept"
foreach cell $removed {
    puts $log "removed [join $cell { }]"
}

# Start each new cell at the mean place of the placed cells it connects to, its
# loads first. Cells that reach only new cells wait for those to get a place.
proc placed_neighbours {inst outputs_only} {
    set places {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || ($outputs_only && ![$iterm isOutputSignal]) ||
                [$neighbour getPlacementStatus] eq "NONE" || [string match FILLER* [$neighbour getName]]} {
                continue
            }
            lappend places [$neighbour getLocation]
        }
    }
    return $places
}
set waiting $added
for {set pass 0} {[llength $waiting] && $pass < 50} {incr pass} {
    set still {}
    foreach inst $waiting {
        set places [placed_neighbours $inst 1]
        if {![llength $places]} {
            set places [placed_neighbours $inst 0]
        }
        if {![llength $places]} {
            lappend still $inst
            continue
        }
        set x [expr {[tcl::mathop::+ {*}[lmap place $places { lindex $place 0 }]] / [llength $places]}]
        set y [expr {[tcl::mathop::+ {*}[lmap place $places { lindex $place 1 }]] / [llength $places]}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    set waiting $still
}
if {[llength $waiting]} {
    error "eco_layout: [llength $waiting] new cells connect to nothing placed"
}

# Take the fill cells out around a spot, so that the legalizer finds room there
set fill_rows {}
foreach inst [$block getInsts] {
    if {[string match FILLER* [$inst getName]]} {
        lassign [$inst getLocation] x y
        dict lappend fill_rows $y [list $x $inst]
    }
}
proc clear_fill {x y} {
    set window_x [ord::microns_to_dbu 6.0]
    set window_y [ord::microns_to_dbu 1.1]
    set removed 0
    dict for {row fills} $::fill_rows {
        if {abs($row - $y) > $window_y} {
            continue
        }
        set kept {}
        foreach fill $fills {
            lassign $fill fill_x fill_inst
            if {abs($fill_x - $x) <= $window_x} {
                odb::dbInst_destroy $fill_inst
                incr removed
            } else {
                lappend kept $fill
            }
        }
        dict set ::fill_rows $row $kept
    }
    return $removed
}

# Legalize the given cells with every other cell locked, then give the others
# their status back
proc legalize {movable} {
    set free [dict create]
    foreach inst $movable {
        dict set free $inst 1
    }
    foreach inst [$::block getInsts] {
        if {![dict exists $free $inst]} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $::start $name]} {
            $inst setPlacementStatus [lindex [dict get $::start $name] 3]
        }
    }
}

# Stop where a step has moved a cell of the release
proc check_unmoved {step} {
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[string match FILLER_* $name] || ![dict exists $::start $name]} {
            continue
        }
        lassign [$inst getLocation] x y
        lassign [dict get $::start $name] master start_x start_y
        if {$x != $start_x || $y != $start_y} {
            error "eco_layout: $step moved $name from ($start_x, $start_y) to ($x, $y)"
        }
    }
}

set fill_removed 0
foreach inst $added {
    incr fill_removed [clear_fill {*}[$inst getLocation]]
}
note "$fill_removed fill cells taken out around the new cells"
legalize $added
check_unmoved "placement of the new cells"

# List the new cells' places
foreach inst $added {
    lassign [$inst getLocation] x y
    puts $log [format "placed %s %s at (%.3f, %.3f)" [$inst getName] [[$inst getMaster] getName] \
                   [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Trace a clock pin back through buffers and inverters to its port
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}
proc distance {first second} {
    lassign [$first getLocation] x0 y0
    lassign [$second getLocation] x1 y1
    expr {abs($x1 - $x0) + abs($y1 - $y0)}
}
proc nearest {flop candidates} {
    set best ""
    foreach inst $candidates {
        set gap [distance $flop $inst]
        if {$best eq "" || $gap < $best_gap} {
            set best $inst
            set best_gap $gap
        }
    }
    return $best
}

# Put each new flop in the chain of its clock beside the nearest flop of that
# chain, restitching only that link. A chain ends on the flop that the reset clears,
# so a flop that ends its chain takes the new one ahead of it. Hold buffers of the
# shift paths stand on some links, and stay ahead of the new flop.
proc scan_successor {flop} {
    set nets [list [[$flop findITerm QN] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
                return $inst
            }
            if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return ""
}
proc scan_predecessor {flop} {
    set net [[$flop findITerm SI] getNet]
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [string match SDFH* [[$driver getMaster] getName]] ||
            ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
}
set chain_lines {}
set report [open $::env(CVA_ECO_CHAINS)]
while {[gets $report line] >= 0} {
    if {[string trim $line] ne ""} {
        lappend chain_lines $line
    }
}
close $report
foreach {flop clock} $registers {
    set flops {}
    foreach inst [$block getInsts] {
        if {$inst ne $flop && [string match SDFH* [[$inst getMaster] getName]] &&
            [clock_port [$inst findITerm CLK]] eq $clock} {
            lappend flops $inst
        }
    }
    set nearest [nearest $flop $flops]
    if {$nearest eq ""} {
        error "eco_layout: no scan flop on $clock"
    }
    set after [scan_successor $nearest]
    if {$after eq ""} {
        set after $nearest
        set before [scan_predecessor $nearest]
        if {$before eq "" || ![string match SDFH* [[$before getMaster] getName]]} {
            error "eco_layout: [$nearest getName] is a chain of its own"
        }
    } else {
        set before $nearest
    }
    set into [$after findITerm SI]
    set link [$into getNet]
    $into disconnect
    lappend touched $link
    [$flop findITerm SI] connect $link
    $into connect [[$flop findITerm QN] getNet]
    lappend touched [[$flop findITerm QN] getNet]
    [$flop findITerm SE] connect [[$nearest findITerm SE] getNet]
    lappend touched [[$nearest findITerm SE] getNet]
    lappend endpoints [$flop findITerm SI] $into
    note "[$flop getName] stitched between [$before getName] and [$after getName]"

    # Lengthen the chain in the stitching report
    set last $after
    while {[set next [scan_successor $last]] ne ""} {
        set last $next
    }
    set found 0
    set chain_lines [lmap line $chain_lines {
        lassign [regexp -all -inline {\S+} $line] index chain_clock length first end
        if {[string map {\\ {}} $end] eq [string map {\\ {}} [$last getName]]} {
            set found 1
            format "%2d %-8s %5d %s %s" $index $chain_clock [expr {$length + 1}] $first $end
        } else {
            set line
        }
    }]
    if {!$found} {
        error "eco_layout: the chain that ends on [$last getName] is not in the stitching report"
    }
}
set report [open $::env(CVA_ECO_CHAINS) w]
puts $report [join $chain_lines \n]
close $report

# Join each new flop's clock pin to the nearest leaf buffer of its clock tree
foreach {flop clock} $registers {
    set leaves {}
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]] || [$inst findITerm Y] eq "NULL"} {
            continue
        }
        set out [[$inst findITerm Y] getNet]
        if {$out eq "NULL" || [$out getSigType] ne "CLOCK"} {
            continue
        }
        set leaf 0
        foreach iterm [$out getITerms] {
            if {[string match SDFH* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
                set leaf 1
                break
            }
        }
        if {$leaf && [clock_port [$inst findITerm A]] eq $clock} {
            lappend leaves $inst
        }
    }
    set nearest [nearest $flop $leaves]
    if {$nearest eq ""} {
        error "eco_layout: no leaf buffer on $clock"
    }
    set net [[$nearest findITerm Y] getNet]
    [$flop findITerm CLK] connect $net
    lappend touched $net
    note [format "%s clocked from %s on %s, %.1f um away" [$flop getName] [$nearest getName] [$net getName] \
              [ord::dbu_to_microns [distance $flop $nearest]]]
}
global_connect

# Route again only the nets whose pins changed
set rerouted {}
foreach net [lsort -unique $touched] {
    if {[dict exists $gone $net]} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted [$net getName]
}
note "[llength $rerouted] nets with changed pins lose their wires"
global_route -end_incremental
estimate_parasitics -global_routing
note [format "global routing done, setup %.1f ps, hold %.1f ps by its estimate" \
          [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Buffer the new cones for slew and load: synthesis leaves the buffers of wide
# selects to layout, and the copied cones carry none. Every cell of the release is
# held with dont_touch meanwhile, so that only new cells are sized and new buffers
# go on the nets, and locked as well, because the repair moved a dont_touch cell
# beside a new buffer by five sites.
set held {}
foreach inst [$block getInsts] {
    if {![dict exists $start [$inst getName]]} {
        continue
    }
    $inst setPlacementStatus LOCKED
    if {![$inst isDoNotTouch] && ![string match FILLER_* [$inst getName]]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
set known [dict create]
foreach inst $added {
    dict set known $inst 1
}
global_route -start_incremental
repair_design_helper
check_unmoved "repair for slew and load"
set buffers {}
foreach inst [$block getInsts] {
    if {![dict exists $start [$inst getName]] && ![dict exists $known $inst]} {
        lappend buffers $inst
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                if {[$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
                lappend touched $net
            }
        }
        incr fill_removed [clear_fill {*}[$inst getLocation]]
    }
}
legalize [concat $added $buffers]
check_unmoved "placement of the buffers for slew and load"
global_route -end_incremental
estimate_parasitics -global_routing
foreach inst $held {
    $inst setDoNotTouch 0
}
lappend added {*}$buffers
note [format "%d buffers added for slew and load, setup %.1f ps, hold %.1f ps by the estimate" [llength $buffers] \
          [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Pad the hold paths into the changed register inputs with delay buffers before
# each input that misses, placed beside it. The estimate of the global routes read
# hold about 7 ps worse than extraction, so no miss by the estimate is the aim.
proc hold_slack {iterm} {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set slack 1e9
    foreach path [find_timing_paths -to $pin -path_delay min] {
        set slack [expr {min($slack, [get_property $path slack])}]
    }
    return $slack
}
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "eco_layout: [$net getName] has no driver"
}
set hold_buffers {}
for {set round 1} {$round <= 6} {incr round} {
    set misses {}
    foreach iterm $endpoints {
        set slack [hold_slack $iterm]
        if {$slack < 0} {
            lappend misses $iterm
            note [format "hold %.1f ps at %s/%s" $slack [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        }
    }
    if {![llength $misses]} {
        break
    }
    global_route -start_incremental
    set new {}
    foreach iterm $misses {
        set inst [$iterm getInst]
        lassign [$inst getLocation] x y
        set net [$iterm getNet]
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -buffer_name eco_hold -net_name eco_hold_net \
            -load_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        lappend new [driver_of [$iterm getNet]]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend touched $net [$iterm getNet]
        clear_fill $x $y
    }
    legalize $new
    check_unmoved "placement of the hold buffers"
    global_route -end_incremental
    estimate_parasitics -global_routing
    lappend hold_buffers {*}$new
    lappend added {*}$new
}
note "[llength $hold_buffers] hold buffers added: [lmap inst $hold_buffers { $inst getName }]"
foreach net $touched {
    if {![dict exists $gone $net]} {
        lappend rerouted [$net getName]
    }
}
set rerouted [lsort -unique $rerouted]

# Route in detail. The router can leave opens on nets near the new cells that it
# moved aside, so those nets lose their wires and are routed again, up to three times.
set drc_report $::env(REPORTS_DIR)/eco_route_drc.rpt
for {set round 1} {$round <= 4} {incr round} {
    detailed_route -output_drc $drc_report \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
    set text [open $drc_report]
    set faulty [lsort -unique [regexp -all -inline -line {net:\S+} [read $text]]]
    close $text
    if {![llength $faulty] || $round == 4} {
        break
    }
    note "detailed route $round left faults on [llength $faulty] nets: [lmap name $faulty { string range $name 4 end }]"
    global_route -start_incremental
    foreach name $faulty {
        set net [$block findNet [string range $name 4 end]]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend rerouted [$net getName]
    }
    global_route -end_incremental
}
if {![design_is_routed]} {
    error "eco_layout: nets are left unrouted"
}

# Fill the rows again and check the layout
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
set report $::env(REPORTS_DIR)/eco_drc.rpt
drt::check_drc -output_file $report
set text [open $report]
set faults [regexp -all -line {^violation type} [read $text]]
close $text
note "$faults routing faults ($report)"
if {$faults} {
    error "eco_layout: $faults routing faults, listed in $report"
}

# Count what changed against the release, fill aside
set rerouted [lsort -unique $rerouted]
foreach name $rerouted {
    puts $log "rerouted $name"
}
set counts [dict create added 0 removed 0 resized 0 moved 0]
set now {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set now $name 1
    if {[string match FILLER* $name]} {
        continue
    }
    lassign [$inst getLocation] x y
    if {![dict exists $start $name]} {
        dict incr counts added
        continue
    }
    lassign [dict get $start $name] master start_x start_y
    if {$master ne [[$inst getMaster] getName]} {
        dict incr counts resized
        puts $log "resized $name $master [[$inst getMaster] getName]"
    }
    if {$x != $start_x || $y != $start_y} {
        dict incr counts moved
        puts $log "moved $name"
    }
}
dict for {name record} $start {
    if {![dict exists $now $name] && ![string match FILLER* $name]} {
        dict incr counts removed
    }
}
note "cells: [dict get $counts added] added, [dict get $counts removed] removed,\
      [dict get $counts resized] resized, [dict get $counts moved] moved; [llength $rerouted] nets routed again"
note [timing_line after]
close $log
write_db $::env(RESULTS_DIR)/5_route.odb
