# Core size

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

# Solve for a 2:1 die whose core the cells and macros fill to the target
set margin $::env(CVA_CORE_MARGIN)
set core_target [expr {($cell_area + $macro_area) / $::env(CVA_UTILIZATION)}]
set die_height [expr {(6 * $margin + sqrt(36 * $margin ** 2 - 8 * (4 * $margin ** 2 - $core_target))) / 4}]

# Round the core to whole rows and sites
set row_height 0.270
set site_width 0.054
set rows [expr {int(ceil(($die_height - 2 * $margin) / $row_height))}]

# Take a row count of 4 modulo 8. The core top then lies 0.024 um off the 0.048 um M4 grid,
# where a flipped macro flush with it has its pins on track.
while {$rows % 8 != 4} {
    incr rows
}
set core_height [expr {$rows * $row_height}]
set core_width [expr {ceil((2 * $die_height - 2 * $margin) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts [format "core_size: cells with scan %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
          $cell_area $macro_area $core_width $core_height $die_width $die_height]
