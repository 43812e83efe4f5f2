# Outline from the synthesis, with scan and spares

# Count every flop at the area of its scan twin, since the swap follows the floorplan
set block [ord::get_db_block]
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
        set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Area of one spare group: its mix and two tie cells
proc master_area {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "outline: no cell $name"
    }
    expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}
set group_area [expr {2 * [master_area $::env(CVA_SPARE_TIE)]}]
foreach item $::env(CVA_SPARE_MIX) {
    lassign [split $item :] name count
    set group_area [expr {$group_area + $count * [master_area $name]}]
}

# The spares go in after global placement, one group to each grid square that holds
# logic. Plan for every square of the core but those that the macros fill.
set pitch $::env(CVA_SPARE_PITCH)
proc spare_groups {core_area} {
    upvar pitch pitch macro_area macro_area
    expr {int(ceil($core_area / $pitch ** 2)) - int(floor($macro_area / $pitch ** 2))}
}

# Solve for a 2:1 die whose core the cells, spares and macros fill to the target,
# first without the spares' share, then with it
set margin $::env(CVA_CORE_MARGIN)
set target $::env(CVA_UTILIZATION)
proc die_height {core_area margin} {
    expr {(6 * $margin + sqrt(36 * $margin ** 2 - 8 * (4 * $margin ** 2 - $core_area))) / 4}
}
set core_target [expr {($cell_area + $macro_area) / $target}]
set spare_area [expr {[spare_groups $core_target] * $group_area}]
set core_target [expr {($cell_area + $spare_area + $macro_area) / $target}]
set ideal_rows [expr {([die_height $core_target $margin] - 2 * $margin) / 0.270}]

# Round the core to whole rows of 4 modulo 8, so that a flipped macro flush with the
# core top keeps its pins on the 0.048 um M4 grid. The width follows from the rounded
# height, and of the row counts on either side the one nearest the target wins.
set row_height 0.270
set site_width 0.054
set best {}
foreach rows [list [expr {int(floor($ideal_rows / 8)) * 8 - 4}] [expr {int(floor($ideal_rows / 8)) * 8 + 4}] \
                   [expr {int(floor($ideal_rows / 8)) * 8 + 12}]] {
    set core_height [expr {$rows * $row_height}]
    set die_height [expr {$core_height + 2 * $margin}]
    set sites [expr {int(round((2 * $die_height - 2 * $margin) / $site_width))}]
    set core_width [expr {$sites * $site_width}]
    set groups [spare_groups [expr {$core_width * $core_height}]]
    set used [expr {$cell_area + $groups * $group_area + $macro_area}]
    set utilization [expr {$used / ($core_width * $core_height)}]
    puts [format "outline: %d rows, %d sites: core %.3f x %.3f um, %d spare groups, %.2f %% full" \
              $rows $sites $core_width $core_height $groups [expr {100 * $utilization}]]
    if {$best eq "" || abs($utilization - $target) < abs([lindex $best end] - $target)} {
        set best [list $rows $sites $core_width $core_height $groups $utilization]
    }
}
lassign $best rows sites core_width core_height groups utilization
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts [format "outline: cells with scan %.1f um2, %d spare groups of %.2f um2 (%.1f um2), macros %.1f um2" \
          $cell_area $groups $group_area [expr {$groups * $group_area}] $macro_area]
puts [format "outline: %d rows and %d sites, core %.3f x %.3f um, die %.3f x %.3f um (ratio %.4f), %.2f %% full at the floorplan" \
          $rows $sites $core_width $core_height $die_width $die_height [expr {$die_width / $die_height}] [expr {100 * $utilization}]]
