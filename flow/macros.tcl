# Macro placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set x0 [ord::dbu_to_microns [$core xMin]]
set x1 [ord::dbu_to_microns [$core xMax]]
set top [ord::dbu_to_microns [$core yMax]]
set channel $::env(CVA_CHANNEL)

# The flow sources this file inside a proc, so the procs below share globals by full name
set ::macro_top $top
set ::macro_channel $channel

# Leave a gap between stacked macros: the pins next to the shared edge have no
# room for their access wires when the macros abut
set ::macro_stack_gap 1.0

# Find the macros by master, and the banks by their wrapper instance and index,
# written u_kbank0 or g_kv_bank[0].u_kbank
proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [$inst getName] $inst
        }
    }
    return [dict create {*}[lsort -stride 2 -dictionary $found]]
}
proc bank {macros kind index} {
    set pattern [format {(u_%1$sbank%2$d|\[%2$d\]\.u_%1$sbank)\.} $kind $index]
    set found [dict filter $macros script {name inst} {
        regexp $pattern [string map {\\ {}} $name]
    }]
    if {[dict size $found] != 1} {
        error "macros: [dict size $found] instances are bank $index of kind $kind"
    }
    return [lindex $found 1]
}
set wide [macros_of fakeram_256x128]
set score [macros_of fakeram_256x64]
set query [macros_of fakeram7_256x32]
set anchor [macros_of fakeram7_128x64]
set calib [macros_of fakeregfile_64x64]

# Snap a macro's bottom down so that a flipped macro keeps its M4 pins on track
proc on_track {y} {
    set pitch 0.048
    expr {floor(($y - 0.024) / $pitch + 1e-6) * $pitch + 0.024}
}

# Place one macro by its lower-left corner. R180 puts the pins east and MX keeps them
# west; both bring the clock, enable and address pins to the south end.
proc put {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "macros: %-24s %-5s %8.3f %8.3f" [$inst getName] $orient \
              [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}
proc width {inst} { ord::dbu_to_microns [[$inst getMaster] getWidth] }
proc height {inst} { ord::dbu_to_microns [[$inst getMaster] getHeight] }

# Keep a channel free of cells, and leave room for registers and hold buffers at its mouth
proc channel {x_left y_bottom x_right y_top} {
    create_blockage -region [list $x_left $y_bottom $x_right $y_top]
    set mouth 10.0
    set side 4.0
    create_blockage -region [list [expr {$x_left - $side}] [expr {$y_bottom - $mouth}] \
                                 [expr {$x_right + $side}] $y_bottom] -max_density 50
}

# query banks, anchor memory and calibration table at the west end
set qbank0 [bank $query q 0]
set qbank1 [bank $query q 1]
set abank [lindex $anchor 1]
set ucalib [lindex $calib 1]
put $qbank0 $x0 [expr {$top - [height $qbank0]}] R180
set y_qbank1 [on_track [expr {$top - [height $qbank0] - $::macro_stack_gap - [height $qbank1]}]]
put $qbank1 $x0 $y_qbank1 R180
set x [expr {$x0 + [width $qbank0] + $channel}]
channel [expr {$x0 + [width $qbank0]}] $y_qbank1 $x $top

# Stand the anchor memory and the calibration table on the band's bottom edge, so
# that their clock and address pins lie near the channel mouth, and close the
# column above them. Its short rows would sit between macros far from the straps:
# hold buffers that gathered in such a notch saw the block's worst ground bounce.
set band_bottom [expr {$top - [height [lindex $wide 1]]}]
put $abank $x $band_bottom MX
put $ucalib $x [on_track [expr {$band_bottom + [height $abank] + $::macro_stack_gap}]] MX
set west_end [expr {$x + [width $abank]}]
create_blockage -region [list $x [expr {$band_bottom + [height $abank]}] $west_end $top]

# Place one bank group as two facing pairs, first pair at x
proc group {x banks} {
    set top $::macro_top
    set channel $::macro_channel
    foreach {left right} $banks {
        set y [expr {$top - [height $left]}]
        put $left $x $y R180
        set x [expr {$x + [width $left]}]
        channel $x $y [expr {$x + $channel}] $top
        set x [expr {$x + $channel}]
        put $right $x $y MX
        set x [expr {$x + [width $right]}]
    }
    return $x
}

# score banks, 2 x 2 at the east end
set sbanks [lmap index {0 1 2 3} { bank $score s $index }]
set score_width [expr {[width [lindex $sbanks 0]] + $channel + [width [lindex $sbanks 2]]}]
set x [expr {$x1 - $score_width}]
set y_upper [expr {$top - [height [lindex $sbanks 0]]}]
set y_lower [on_track [expr {$y_upper - $::macro_stack_gap - [height [lindex $sbanks 1]]}]]
put [lindex $sbanks 0] $x $y_upper R180
put [lindex $sbanks 1] $x $y_lower R180
set x [expr {$x + [width [lindex $sbanks 0]]}]
channel $x $y_lower [expr {$x + $channel}] $top
put [lindex $sbanks 2] [expr {$x1 - [width [lindex $sbanks 2]]}] $y_upper MX
put [lindex $sbanks 3] [expr {$x1 - [width [lindex $sbanks 3]]}] $y_lower MX

# key and value banks: group A (channels 0 to 15) after the west end, group B before the score banks
set group_a [lmap {kind index} {k 0 k 2 v 0 v 2} { bank $wide $kind $index }]
set group_b [lmap {kind index} {k 1 k 3 v 1 v 3} { bank $wide $kind $index }]
set group_width [expr {4 * [width [lindex $group_a 0]] + 2 * $channel}]
set a_end [group $west_end $group_a]
set b_start [expr {$x1 - $score_width - $group_width}]
if {$b_start < $a_end} {
    error [format "macros: the band needs %.2f um more core width" [expr {$a_end - $b_start}]]
}
group $b_start $group_b
puts [format "macros: %.2f um between the groups for the adder-tree root" [expr {$b_start - $a_end}]]
