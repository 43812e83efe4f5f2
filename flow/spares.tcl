# Spare cells

# The flow sources this file inside a procedure, so the variables that the
# procedures below share are made global here
global rows blocked row_height site_width group_width tile tile_capacity tile_usage crowded_below \
    grid_x grid_y rows_of_group tie_master logic groups cover reach_of_group unreachable

set block [ord::get_db_block]
set db [ord::get_db]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]
set pitch [expr {round($::env(CVA_SPARE_PITCH) * $dbu)}]
set window [expr {round($::env(CVA_SPARE_WINDOW) * $dbu)}]
set cover [expr {round($::env(CVA_SPARE_COVER) * $dbu)}]
set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_logic {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match spare_* [$inst getName]]} {
        return 0
    }
    return [expr {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

# Split the mix over the two rows of a group, widest cells first
set cells {}
foreach item $::env(CVA_SPARE_MIX) {
    lassign [split $item :] name count
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        error "spares: no master $name"
    }
    for {set index 0} {$index < $count} {incr index} {
        lappend cells [list $master [$master getWidth] $index]
    }
}
set tie_master [$db findMaster $::env(CVA_SPARE_TIE)]
set rows_of_group {{} {}}
set widths [list [$tie_master getWidth] [$tie_master getWidth]]
foreach cell [lsort -integer -decreasing -index 1 $cells] {
    set row [expr {[lindex $widths 0] <= [lindex $widths 1] ? 0 : 1}]
    lset rows_of_group $row [concat [lindex $rows_of_group $row] [list $cell]]
    lset widths $row [expr {[lindex $widths $row] + [lindex $cell 1]}]
}
set group_width [tcl::mathfunc::max {*}$widths]
puts "spares: [llength $cells] spares and 2 ties a group, rows of [ord::dbu_to_microns [lindex $widths 0]] and\
    [ord::dbu_to_microns [lindex $widths 1]] um"

# Route the placed design once, only to read the use of each tile on M2 to M5
source $::env(FASTROUTE_TCL)
global_route -allow_congestion
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set gcell [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set tile [expr {10 * $gcell}]
foreach name {M2 M3 M4 M5} {
    set layer [$tech findLayer $name]
    for {set i 0} {$i < [llength $grid_x]} {incr i} {
        for {set j 0} {$j < [llength $grid_y]} {incr j} {
            set key [list [expr {$i / 10}] [expr {$j / 10}]]
            dict incr tile_capacity $key [expr {int([$grid getCapacity $layer $i $j])}]
            dict incr tile_usage $key [expr {int([$grid getUsage $layer $i $j])}]
        }
    }
}

# Find the logic, by grid square and by tile. Global placement leaves some cells
# over the macros and channels, where legalization will move them to an edge, so
# those are not counted here, and the spare check judges the final layout.
set keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend keepouts [$inst getBBox]
    }
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        lappend keepouts [$blockage getBBox]
    }
}
set logic {}
set squares {}
set logic_tiles {}
set over_keepouts 0
foreach inst [$block getInsts] {
    if {![is_logic $inst]} {
        continue
    }
    lassign [centre $inst] x y
    set inside 0
    foreach box $keepouts {
        if {[$box xMin] < $x && $x < [$box xMax] && [$box yMin] < $y && $y < [$box yMax]} {
            set inside 1
            break
        }
    }
    if {$inside} {
        incr over_keepouts
        continue
    }
    lappend logic [list $inst $x $y]
    set key [list [expr {max(0, ($x - $core_x) / $pitch)}] [expr {max(0, ($y - $core_y) / $pitch)}]]
    dict lappend squares $key [list $x $y]
    dict set logic_tiles [list [expr {($x - [lindex $grid_x 0]) / $tile}] [expr {($y - [lindex $grid_y 0]) / $tile}]] 1
}

# Mark the tenth of the logic tiles with the fewest free tracks as crowded
set free_tracks {}
foreach key [dict keys $logic_tiles] {
    lappend free_tracks [expr {[dict get $tile_capacity $key] - [dict get $tile_usage $key]}]
}
set free_tracks [lsort -integer $free_tracks]
set crowded_below [lindex $free_tracks [expr {[llength $free_tracks] / 10}]]
puts "spares: [llength $logic] logic cells in [dict size $squares] grid squares ($over_keepouts over macros or channels\
    left out), [dict size $logic_tiles] logic tiles,\
    crowded below $crowded_below free tracks"

# Collect the row segments and what blocks them
set row_height 0
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    set row_height [expr {[$box yMax] - [$box yMin]}]
    set site_width [[$row getSite] getWidth]
}
set blocked {}
proc block_box {x0 y0 x1 y1} {
    global blocked rows row_height
    foreach y [dict keys $rows] {
        if {$y < $y1 && $y + $row_height > $y0} {
            dict lappend blocked $y [list $x0 $x1]
        }
    }
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
        set box [$inst getBBox]
        block_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        block_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}

proc row_free {y x0 x1} {
    global rows blocked
    if {![dict exists $rows $y]} {
        return 0
    }
    set inside 0
    foreach segment [dict get $rows $y] {
        if {[lindex $segment 0] <= $x0 && $x1 <= [lindex $segment 1]} {
            set inside 1
        }
    }
    if {!$inside || ![dict exists $blocked $y]} {
        return $inside
    }
    foreach interval [dict get $blocked $y] {
        if {[lindex $interval 0] < $x1 && $x0 < [lindex $interval 1]} {
            return 0
        }
    }
    return 1
}

# Fewest free tracks over the tiles that a footprint touches, and whether one is crowded
proc footprint_tracks {x0 y0 x1 y1} {
    global tile tile_capacity tile_usage crowded_below grid_x grid_y
    set least ""
    for {set i [expr {($x0 - [lindex $grid_x 0]) / $tile}]} {$i <= ($x1 - [lindex $grid_x 0]) / $tile} {incr i} {
        for {set j [expr {($y0 - [lindex $grid_y 0]) / $tile}]} {$j <= ($y1 - [lindex $grid_y 0]) / $tile} {incr j} {
            set key [list $i $j]
            set free [expr {[dict get $tile_capacity $key] - [dict get $tile_usage $key]}]
            if {$least eq "" || $free < $least} {
                set least $free
                set use [expr {100.0 * [dict get $tile_usage $key] / max(1, [dict get $tile_capacity $key])}]
            }
        }
    }
    return [list $least $use [expr {$least < $crowded_below}]]
}

proc compare_scores {first second} {
    foreach a $first b $second {
        if {$a != $b} {
            return [expr {$a < $b ? -1 : 1}]
        }
    }
    return 0
}

# Best legal position within reach of a point: the most free tracks, then the least move
proc best_position {cx cy reach allow_crowded {order tracks}} {
    global rows row_height site_width group_width
    set best ""
    foreach y [lsort -integer [dict keys $rows]] {
        set top [expr {$y + $row_height}]
        set dy [expr {abs($top - $cy)}]
        if {$dy > $reach || ![dict exists $rows $top]} {
            continue
        }
        foreach segment [dict get $rows $y] {
            set origin [lindex $segment 0]
            set first [expr {$origin + max(0, ($cx - $reach - $group_width / 2 - $origin) / $site_width) * $site_width}]
            for {set x0 $first} {$x0 + $group_width / 2 <= $cx + $reach} {incr x0 [expr {4 * $site_width}]} {
                set x1 [expr {$x0 + $group_width}]
                set dx [expr {abs($x0 + $group_width / 2 - $cx)}]
                if {$dx + $dy > $reach || ![row_free $y $x0 $x1] || ![row_free $top $x0 $x1]} {
                    continue
                }
                incr ::positions_legal
                lassign [footprint_tracks $x0 $y $x1 [expr {$top + $row_height}]] free use crowded
                if {$crowded && !$allow_crowded} {
                    incr ::positions_crowded
                    continue
                }
                set score [list $crowded [expr {-$free}] [expr {$dx + $dy}]]
                if {$order eq "move"} {
                    set score [list $crowded [expr {$dx + $dy}] [expr {-$free}]]
                }
                if {$best eq "" || [lindex [lsort -command compare_scores [list $score [lindex $best 0]]] 0] eq $score &&
                    $score ne [lindex $best 0]} {
                    set best [list $score $x0 $y $free $use $crowded]
                }
            }
        }
    }
    return $best
}

# Place one group: its cells on two rows, ties first, every input on its row's tie
proc place_group {number position} {
    global rows rows_of_group tie_master row_height group_width
    set block [ord::get_db_block]
    lassign $position score x0 y
    set group [format "spare_g%02d" $number]
    set count 0
    foreach row {0 1} {
        set row_y [expr {$y + $row * $row_height}]
        set orient [lindex [lindex [dict get $rows $row_y] 0] 2]
        set tie [odb::dbInst_create $block $tie_master ${group}_tie_$row]
        set net [odb::dbNet_create $block ${group}_tie_${row}_net]
        [$tie findITerm L] connect $net
        set x $x0
        foreach cell [concat [list [list $tie_master 0 $row]] [lindex $rows_of_group $row]] {
            lassign $cell master width index
            if {$master eq $tie_master} {
                set inst $tie
            } else {
                set kind [string tolower [regsub {_ASAP7_75t_\w+$} [$master getName] ""]]
                set inst [odb::dbInst_create $block $master ${group}_${kind}_$index]
                foreach mterm [$master getMTerms] {
                    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
                        [$inst findITerm [$mterm getName]] connect $net
                    }
                }
                incr count
            }
            $inst setOrient $orient
            $inst setLocation $x $row_y
            $inst setPlacementStatus FIRM
            $inst setDoNotTouch 1
            set x [expr {$x + [$master getWidth]}]
        }
        $net setDoNotTouch 1
    }
    block_box $x0 $y [expr {$x0 + $group_width}] [expr {$y + 2 * $row_height}]
    return $count
}

# Place a group at the centre of each grid square with logic, or else at the
# centroid of the square's logic when the centre lies on a macro or a channel
set groups {}
set skipped 0
foreach key [lsort [dict keys $squares]] {
    lassign $key i j
    set points [dict get $squares $key]
    set targets [list [list [expr {$core_x + $i * $pitch + $pitch / 2}] [expr {$core_y + $j * $pitch + $pitch / 2}]] \
        [list [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}] \
              [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]]]
    set position ""
    foreach allow_crowded {0 1} {
        foreach target $targets how {grid centroid} {
            set ::positions_legal 0
            set ::positions_crowded 0
            set position [best_position {*}$target $window $allow_crowded]
            if {$position ne ""} {
                break
            }
        }
        if {$position ne ""} {
            break
        }
    }
    if {$position eq ""} {
        puts [format "spares: square at %.1f %.1f with %d cells left out, %d legal positions in reach of its centroid, %d of them crowded" \
            {*}[lmap value [lindex $targets 0] {ord::dbu_to_microns $value}] [llength $points] $::positions_legal $::positions_crowded]
        incr skipped
        continue
    }
    lappend groups [list [llength $groups] $position $how]
    block_box [lindex $position 1] [lindex $position 2] [expr {[lindex $position 1] + $group_width}] \
        [expr {[lindex $position 2] + 2 * $row_height}]
}
puts "spares: [llength $groups] groups on the grid, $skipped squares with no free position in reach"

# Find the logic cells that no group covers, counting each group's extent
set reach_of_group [expr {$group_width / 2 + $row_height}]
set unreachable {}
proc uncovered {} {
    global logic groups cover reach_of_group group_width row_height unreachable
    set found {}
    foreach entry $logic {
        lassign $entry inst x y
        if {[dict exists $unreachable $inst]} {
            continue
        }
        set covered 0
        foreach group $groups {
            lassign [lindex $group 1] score x0 y0
            if {abs($x - $x0 - $group_width / 2) + abs($y - $y0 - $row_height) + $reach_of_group <= $cover} {
                set covered 1
                break
            }
        }
        if {!$covered} {
            lappend found $entry
        }
    }
    return $found
}

# Add a group for the logic that is left uncovered, until none is: the nearest
# free place to the first uncovered cell, from which it is covered
set added 0
set reach_limit [expr {$cover - $reach_of_group}]
while {[llength [set left [uncovered]]] > 0} {
    lassign [lindex $left 0] inst x y
    set position ""
    foreach allow_crowded {0 1} {
        foreach reach [list $window [expr {2 * $window}] [expr {4 * $window}] $reach_limit] {
            set position [best_position $x $y [expr {min($reach, $reach_limit)}] $allow_crowded move]
            if {$position ne ""} {
                break
            }
        }
        if {$position ne ""} {
            break
        }
    }
    if {$position eq ""} {
        puts [format "spares: no free place covers %s at %.1f %.1f, which legalization will move" [$inst getName] \
            [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        dict set unreachable $inst 1
        continue
    }
    if {$added >= [dict size $squares]} {
        error [format "spares: %d logic cells left uncovered, first %s at %.1f %.1f" [llength $left] [$inst getName] \
            [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
    puts [format "spares: group added at %.1f %.1f for %d uncovered cells, the first at %.1f %.1f" \
        [ord::dbu_to_microns [lindex $position 1]] [ord::dbu_to_microns [lindex $position 2]] [llength $left] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    lappend groups [list [llength $groups] $position added]
    block_box [lindex $position 1] [lindex $position 2] [expr {[lindex $position 1] + $group_width}] \
        [expr {[lindex $position 2] + 2 * $row_height}]
    incr added
}
puts "spares: $added groups added for uncovered logic, [dict size $unreachable] cells out of reach of any free place"

# Insert the groups and write the report
set report [open $::env(REPORTS_DIR)/spares.txt w]
puts $report "spare groups: number, origin (um), placed by, least free tracks M2-M5 of its tiles, use of that tile"
set total 0
foreach group $groups {
    lassign $group number position how
    lassign $position score x0 y free use crowded
    incr total [place_group $number $position]
    puts $report [format "  %3d  %8.3f %8.3f  %-5s  %6d  %5.1f %%%s" $number [ord::dbu_to_microns $x0] \
        [ord::dbu_to_microns $y] $how $free $use [expr {$crowded ? "  crowded" : ""}]]
}

# Count the groups within the cover distance of the configuration registers
set near {}
foreach inst [$block getInsts] {
    if {![string match u_cfg.* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [centre $inst] x y
    foreach group $groups {
        lassign [lindex $group 1] score x0 y0
        if {abs($x - $x0 - $group_width / 2) + abs($y - $y0 - $row_height) <= $cover} {
            dict set near [lindex $group 0] 1
        }
    }
}
puts $report [format "groups %d, spares %d, ties %d, crowded below %d free tracks, %d groups within %.0f um of a u_cfg register" \
    [llength $groups] $total [expr {2 * [llength $groups]}] $crowded_below [dict size $near] [ord::dbu_to_microns $cover]]
close $report
global_connect
puts [format "spares: %d groups, %d spares and %d ties inserted, fixed and dont_touch, %d groups near u_cfg" \
    [llength $groups] $total [expr {2 * [llength $groups]}] [dict size $near]]
