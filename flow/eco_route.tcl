# Routing of a metal-only ECO's changed nets

set started [clock milliseconds]
set report [open $::env(CVA_ECO_REPORT) w]
proc note {text} {
    puts $::report $text
    flush $::report
    puts "eco_route: $text"
}
proc fail {text} {
    note "fail: $text"
    close $::report
    error "eco_route: $text"
}
proc seconds {since} {
    format %.1f [expr {([clock milliseconds] - $since) / 1000.0}]
}
proc read_violations {path} {
    if {![file exists $path]} {
        fail "the router wrote no report $path"
    }
    set stream [open $path]
    set count [regexp -all -line {^\s*violation type} [read $stream]]
    close $stream
    return $count
}

# Read the technology, the cells and the DEF. With CVA_ECO_CHECK set to 1 the session
# routes nothing and checks a DEF whose listed nets are routed already.
set check_only [expr {[info exists ::env(CVA_ECO_CHECK)] && $::env(CVA_ECO_CHECK)}]
foreach lef $::env(CVA_ECO_LEFS) {
    read_lef $lef
}
read_def $::env(CVA_ECO_DEF_IN)
set block [ord::get_db_block]
note "read $::env(CVA_ECO_DEF_IN) in [seconds $started] s"

# Read the nets to route
set listed [dict create]
set stream [open $::env(CVA_ECO_NETS)]
while {[gets $stream line] >= 0} {
    set name [string trim $line]
    if {$name eq "" || [string index $name 0] eq "#"} {
        continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        fail "listed net $name is not in the DEF"
    }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        fail "listed net $name is a supply or special net"
    }
    dict set listed $name $net
}
close $stream
if {![dict size $listed]} {
    fail "$::env(CVA_ECO_NETS) lists no net"
}

set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
set bottom M2
set top M7
set faults {}
# The technology or block via of a wire shape
proc shape_via {shape} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
        set via [$shape getVia]
    }
    return $via
}

proc box_text {box} {
    if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
            set via [$box getBlockVia]
        }
        return "[$via getName] [$box getViaXY]"
    }
    return "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
proc special_text {net} {
    set shapes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            lappend shapes [box_text $box]
        }
    }
    return [lsort $shapes]
}

if {!$check_only} {
    # Drop wiring that a listed net still carries, since each is routed anew
    set stripped 0
    dict for {name net} $listed {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr stripped
        }
    }
    note "[dict size $listed] nets to route, $stripped of them came with wiring, which was removed"

    # Note every cell, to show afterwards that the route moved, added and removed none
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }

    # Hold every other net as special wiring. The router moves regular wires to make
    # way for new ones, FIXED wires among them, and leaves special wires in place.
    set held_started [clock milliseconds]
    set held [dict create]
    set held_wired 0
    set held_shapes 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {[dict exists $listed $name]} {
            continue
        }
        if {[$net isSpecial]} {
            dict set held $name [special_text $net]
            continue
        }
        set wire [$net getWire]
        $net setSpecial
        if {$wire ne "NULL"} {
            set swire [odb::dbSWire_create $net ROUTED]
            $walker begin $wire
            while {[$walker next $shape]} {
                if {[$shape isVia]} {
                    lassign [$shape getViaXY] x y
                    odb::dbSBox_create $swire [shape_via $shape] $x $y NONE
                } else {
                    odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                        [$shape xMax] [$shape yMax] NONE
                }
                incr held_shapes
            }
            odb::dbWire_destroy $wire
            incr held_wired
        }
        dict set held $name [special_text $net]
    }
    note "held [dict size $held] nets as special wiring ($held_wired converted, $held_shapes shapes)\
          in [seconds $held_started] s"

    # Keep clock trunks among the listed nets to their rule and to M6 and M7
    set ::clock_trunks {}
    dict for {name net} $listed {
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL"} {
            note "$name keeps its non-default rule [$rule getName]"
            if {[$rule getName] eq "grade_clock_trunk"} {
                lappend ::clock_trunks $net
            }
        }
    }
    if {[llength $::clock_trunks]} {
        if {![info exists ::env(CVA_ROUTER_RULES)]} {
            fail "clock trunks are listed, and no router rules file holds them to M6 and M7"
        }
        source $::env(CVA_ROUTER_RULES)
    }

    # Route globally on M2 to M7. M1 is left to pin access, and M8 and M9 to the grid.
    set route_started [clock milliseconds]
    set_routing_layers -signal $bottom-$top
    global_route -verbose
    note "global route in [seconds $route_started] s"

    # Route in detail and read the violations left
    set drc_report [file rootname $::env(CVA_ECO_REPORT)]_detailed_route.rpt
    set detail_started [clock milliseconds]
    detailed_route -output_drc $drc_report -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
    set violations [read_violations $drc_report]
    note "detailed route in [seconds $detail_started] s, $violations violations left ($drc_report)"
    if {$violations} {
        fail "$violations routing violations, listed in $drc_report"
    }
    note "route of the listed nets in [seconds $route_started] s"

    # Check that no cell moved, came or went
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {![dict exists $cells $name]} {
            lappend faults "cell $name was added"
        } elseif {[dict get $cells $name] ne $now} {
            lappend faults "cell $name changed from [dict get $cells $name] to $now"
        }
        dict unset cells $name
    }
    foreach name [dict keys $cells] {
        lappend faults "cell $name was removed"
    }

    # Check that every held net kept its shapes and gained no wire
    set changed 0
    dict for {name shapes} $held {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            lappend faults "held net $name was removed"
            incr changed
        } elseif {[$net getWire] ne "NULL" || [special_text $net] ne $shapes} {
            lappend faults "held net $name changed"
            incr changed
        }
    }
    note "[expr {[dict size $held] - $changed}] of [dict size $held] held nets unchanged"
}

# Check the whole layout against the rules
set check_report [file rootname $::env(CVA_ECO_REPORT)]_check_drc.rpt
drt::check_drc -output_file $check_report
set violations [read_violations $check_report]
note "$violations violations in the whole layout ($check_report)"
if {$violations} {
    lappend faults "$violations violations in the whole layout, listed in $check_report"
}
set antenna_report [file rootname $::env(CVA_ECO_REPORT)]_antennas.rpt
set antennas [check_antennas -report_file $antenna_report]
note "$antennas antenna violations on the regular nets ($antenna_report)"
if {$antennas} {
    lappend faults "$antennas antenna violations, listed in $antenna_report"
}

# Join a net's pins and shapes that touch on one layer
proc touches {first second} {
    foreach {layer x0 y0 x1 y1} $first {
        foreach {other u0 v0 u1 v1} $second {
            if {$layer eq $other && $x0 <= $u1 && $u0 <= $x1 && $y0 <= $v1 && $v0 <= $y1} {
                return 1
            }
        }
    }
    return 0
}
proc find_root {parents index} {
    while {[lindex $parents $index] != $index} {
        set index [lindex $parents $index]
    }
    return $index
}
proc via_boxes {via x y} {
    set boxes {}
    foreach box [$via getBoxes] {
        lappend boxes [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
            [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]
    }
    return $boxes
}

# Tell whether a box lies within the union of other boxes on its layer
proc inside {box others} {
    lassign $box layer x0 y0 x1 y1
    set xs [list $x0 $x1]
    set ys [list $y0 $y1]
    foreach {other u0 v0 u1 v1} $others {
        if {$other eq $layer} {
            foreach value [list $u0 $u1] {
                if {$value > $x0 && $value < $x1} {
                    lappend xs $value
                }
            }
            foreach value [list $v0 $v1] {
                if {$value > $y0 && $value < $y1} {
                    lappend ys $value
                }
            }
        }
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    for {set i 1} {$i < [llength $xs]} {incr i} {
        set x [expr {([lindex $xs $i-1] + [lindex $xs $i]) / 2.0}]
        for {set j 1} {$j < [llength $ys]} {incr j} {
            set y [expr {([lindex $ys $j-1] + [lindex $ys $j]) / 2.0}]
            set covered 0
            foreach {other u0 v0 u1 v1} $others {
                if {$other eq $layer && $x >= $u0 && $x <= $u1 && $y >= $v0 && $y <= $v1} {
                    set covered 1
                    break
                }
            }
            if {!$covered} {
                return 0
            }
        }
    }
    return 1
}

# Check each listed net: routed, in one piece with all its pins, and its use of M1
set m1_wires 0
set m1_vias 0
set m1_outside 0
set used [dict create]
dict for {name net} $listed {
    set pins {}
    set pin_boxes {}
    foreach iterm [$net getITerms] {
        set boxes {}
        foreach {layer rect} [concat {*}[$iterm getGeometries]] {
            lappend boxes [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
        }
        lappend pins [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $boxes]
        lappend pin_boxes {*}$boxes
    }
    foreach bterm [$net getBTerms] {
        set boxes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend boxes [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
        lappend pins [list [$bterm getName] $boxes]
        lappend pin_boxes {*}$boxes
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[llength $pins] > 1} {
            lappend faults "listed net $name is not routed"
        }
        continue
    }
    set pieces [lmap pin $pins { lindex $pin 1 }]
    $walker begin $wire
    while {[$walker next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set boxes [via_boxes [shape_via $shape] $x $y]
            foreach {layer x0 y0 x1 y1} $boxes {
                dict set used $layer 1
                if {$layer eq "M1"} {
                    incr m1_vias
                    if {![inside [list $layer $x0 $y0 $x1 $y1] $pin_boxes]} {
                        incr m1_outside
                        note "$name: the V1 via at ($x, $y) reaches out of its pin on M1"
                    }
                }
            }
            lappend pieces $boxes
        } else {
            set layer [[$shape getTechLayer] getName]
            dict set used $layer 1
            lappend pieces [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            if {$layer eq "M1"} {
                incr m1_wires
                note "$name: M1 wire [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
            }
        }
    }

    # Count the connected groups, the pins' and the wires' together
    set count [llength $pieces]
    set parents {}
    for {set i 0} {$i < $count} {incr i} {
        lappend parents $i
    }
    for {set i 0} {$i < $count} {incr i} {
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            set first [find_root $parents $i]
            set second [find_root $parents $j]
            if {$first != $second && [touches [lindex $pieces $i] [lindex $pieces $j]]} {
                lset parents $second $first
            }
        }
    }
    set roots {}
    for {set i 0} {$i < $count} {incr i} {
        dict set roots [find_root $parents $i] 1
    }
    if {[dict size $roots] > 1} {
        set root [find_root $parents 0]
        set apart {}
        for {set i 0} {$i < [llength $pins]} {incr i} {
            if {[find_root $parents $i] != $root} {
                lappend apart [lindex $pins $i 0]
            }
        }
        lappend faults "listed net $name is open in [dict size $roots] pieces\
                        (pins apart from [lindex $pins 0 0]: [expr {[llength $apart] ? $apart : {none}}])"
    }
}
if {![design_is_routed -verbose]} {
    lappend faults "nets are left unrouted"
}

# Report the listed nets' use of M1 and the held layers
if {$m1_wires || $m1_outside} {
    note "M1 needed: $m1_wires M1 wires and $m1_outside V1 vias that reach out of their pins"
} else {
    note "M1 held: no M1 wire, and each of the $m1_vias V1 vias at the pins lies within its pin on M1"
}
note "layers of the listed nets: [lsort [dict keys $used]]"
set held_layers {M8 M9 V7 V8}
foreach layer $held_layers {
    if {[dict exists $used $layer]} {
        lappend faults "the listed nets have shapes on the held layer $layer"
    }
}
note "held layers: $held_layers, and M1 for wiring; routing on $bottom to $top"
foreach fault $faults {
    note "fault: $fault"
}
if {[llength $faults]} {
    fail "[llength $faults] faults"
}

if {!$check_only} {
    write_def $::env(CVA_ECO_DEF_OUT)
}
note "[expr {$check_only ? {check} : {route}}] pass in [seconds $started] s"
close $report
