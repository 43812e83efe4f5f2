# Taps

set block [ord::get_db_block]
cut_rows -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Cut the rows out of the channels, which carry routing only. A row that runs
# past a channel keeps its parts outside, cut to whole sites.
proc keep_part {shape name x_left x_right} {
    lassign $shape site y orient direction
    set width [$site getWidth]
    set count [expr {($x_right - $x_left) / $width}]
    if {$count >= 4} {
        odb::dbRow_create [ord::get_db_block] $name $site $x_left $y $orient $direction $count $width
    }
}
set cut 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} {
        continue
    }
    set box [$blockage getBBox]
    foreach row [$block getRows] {
        set span [$row getBBox]
        if {[$span xMax] <= [$box xMin] || [$span xMin] >= [$box xMax] ||
            [$span yMax] <= [$box yMin] || [$span yMin] >= [$box yMax]} {
            continue
        }
        set width [[$row getSite] getWidth]
        set name [$row getName]
        set shape [list [$row getSite] [$span yMin] [$row getOrient] [$row getDirection]]
        set left_end [expr {[$span xMin] + ([$box xMin] - [$span xMin]) / $width * $width}]
        set right_start [expr {[$span xMax] - ([$span xMax] - [$box xMax]) / $width * $width}]
        odb::dbRow_destroy $row
        if {$left_end > [$span xMin]} {
            keep_part $shape ${name}_west [$span xMin] $left_end
        }
        if {$right_start < [$span xMax]} {
            keep_part $shape ${name}_east $right_start [$span xMax]
        }
        incr cut
    }
}
puts "taps: cut $cut row segments out of the channels"

tapcell -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y $::env(MACRO_ROWS_HALO_Y)
