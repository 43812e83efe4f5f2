# After the clock tree

set block [ord::get_db_block]

# Trace a clock net back through tree cells to its port. A net behind a clock
# gate has no free-running root and gives an empty name.
proc clock_root {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# Find the leaf cells of the free-running trees: tree cells whose output reaches a
# register and whose input no clock gate drives
set leaves {}
foreach inst [$block getInsts] {
    if {![regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} {
        continue
    }
    set out [[$inst findITerm Y] getNet]
    if {$out eq "NULL"} {
        continue
    }
    foreach iterm [$out getITerms] {
        if {[regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            dict lappend leaves [clock_root [[$inst findITerm A] getNet]] $inst
            break
        }
    }
}

# Give each macro clock pin its own clock buffer at the south mouth of the pin's
# channel, below the pin, fed from the net that feeds the nearest free-running leaf
# cells. The macros then sit at the depth of the registers, without long leaf wires:
# hung on far leaf nets they cost 370 ps of hold at the score banks, and one buffer
# for a whole channel gave 200 ps of slew at the pins highest up the channel.
proc channel_of {x y} {
    foreach blockage [[ord::get_db_block] getBlockages] {
        set box [$blockage getBBox]
        if {[$blockage getMaxDensity] == 0 && $x >= [$box xMin] - 100 && $x <= [$box xMax] + 100 &&
            $y >= [$box yMin] && $y <= [$box yMax]} {
            return $box
        }
    }
    error "cts_done: no channel at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"
}
# The threshold of the buffers that this stage adds to the tree, R unless the
# layout settings give the tree builder's (CVA_CLOCK_VT: R, L or SL)
set clock_vt [expr {[info exists ::env(CVA_CLOCK_VT)] && $::env(CVA_CLOCK_VT) ne "" ? $::env(CVA_CLOCK_VT) : "R"}]
set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$clock_vt]
set count 0
foreach {iterm clock} $::macro_clock_pins {
    lassign [$iterm getAvgXY] found x y
    set box [channel_of $x $y]
    set y [expr {[$box yMin] - [ord::microns_to_dbu 1.0]}]

    set best ""
    foreach leaf [dict get $leaves $clock] {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }

    set buffer [odb::dbInst_create $block $master clkbuf_macro_$count]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_macro_$count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    puts [format "cts_done: clkbuf_macro_%d at (%.1f, %.1f) on %s drives %s/%s" $count \
              [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [[[$best findITerm A] getNet] getName] \
              [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    incr count
}

# Feed each clock gate from a buffer of its own beside it, hung on the net above
# the tree cell that drove it. The router counts the clock pin of a clock gate as a
# register's and routes a net into one below M6 whatever its layer range says; the
# net from the new buffer is then only the way into the gate's pin.
set gated 0
set gates [lmap inst [$block getInsts] { expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]} }]
foreach gate $gates {
    set clock_pin [$gate findITerm CLK]
    set driver ""
    foreach iterm [[$clock_pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        error "cts_done: [$gate getName] has no tree buffer on its clock pin"
    }
    set buffer [odb::dbInst_create $block [$driver getMaster] clkbuf_gate_$gated]
    lassign [$gate getLocation] x y
    $buffer setLocation [expr {$x - [[$driver getMaster] getWidth]}] $y
    $buffer setOrient [$gate getOrient]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_gate_$gated]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    set old_net [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $net

    # Remove the old tree cell once nothing else hangs on it
    if {[llength [$old_net getITerms]] == 1} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old_net
    }
    puts "cts_done: clkbuf_gate_$gated feeds [$gate getName]"
    incr gated
}

# Size up the drivers of the nets that feed the mouth and gate buffers to BUFx24. At
# BUFx16f the inputs of the mouth buffers at the score banks and of the gate buffers
# farthest out, 100 um and more from their driver, came to 84 ps of slew at SS, over
# the 70 ps clock limit.
set strong [[ord::get_db] findMaster BUFx24_ASAP7_75t_$clock_vt]
set resized {}
foreach buffer [lmap inst [$block getInsts] { expr {[regexp {^clkbuf_(macro|gate)_} [$inst getName]] ? $inst : [continue]} }] {
    foreach driver [[[$buffer findITerm A] getNet] getITerms] {
        set inst [$driver getInst]
        if {[$driver isOutputSignal] && $inst ni $resized &&
            [regexp {^BUFx([0-9]+)} [[$inst getMaster] getName] -> size] && $size < 24} {
            $inst swapMaster $strong
            lappend resized $inst
        }
    }
}
puts "cts_done: [llength $resized] tree cells that feed mouth and gate buffers sized up to BUFx24"

# Feed far mouth buffers from a copy of their driver, hung on
# the driver's own input net, so that the macros keep their depth in the tree. On
# one BUFx24 net the score-bank mouth buffers, 70 to 85 um out, came to 72 ps of
# slew at SS.
set feed_reach [ord::microns_to_dbu $::env(CVA_CLOCK_FEED_REACH)]
set group_reach [ord::microns_to_dbu 30.0]
set feeds {}
foreach buffer [lmap inst [$block getInsts] { expr {[regexp {^clkbuf_(macro|gate)_} [$inst getName]] ? $inst : [continue]} }] {
    set net [[$buffer findITerm A] getNet]
    if {$net ni $feeds} {
        lappend feeds $net
    }
}
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "cts_done: [$net getName] has no driver"
}
set copies 0
foreach net $feeds {
    set driver [net_driver $net]
    lassign [$driver getLocation] driver_x driver_y

    # Group the far mouth buffers by place
    set groups {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![string match clkbuf_macro_* [$inst getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        if {abs($x - $driver_x) + abs($y - $driver_y) <= $feed_reach} {
            continue
        }
        set placed 0
        for {set index 0} {$index < [llength $groups]} {incr index} {
            lassign [lindex [lindex $groups $index] 0] first_x first_y
            if {abs($x - $first_x) + abs($y - $first_y) <= $group_reach} {
                lset groups $index [linsert [lindex $groups $index] end [list $x $y $iterm]]
                set placed 1
                break
            }
        }
        if {!$placed} {
            lappend groups [list [list $x $y $iterm]]
        }
    }

    # Copy the driver halfway from the net above to the middle of each group. Beside
    # the group, its input came to 66 ps at SS at the end of a 130 um feed.
    if {[llength $groups]} {
        lassign [[net_driver [[$driver findITerm A] getNet]] getLocation] above_x above_y
    }
    foreach group $groups {
        set sum_x 0
        set sum_y 0
        foreach member $group {
            incr sum_x [lindex $member 0]
            incr sum_y [lindex $member 1]
        }
        set copy [odb::dbInst_create $block [$driver getMaster] clkbuf_feed_$copies]
        $copy setLocation [expr {($above_x + $sum_x / [llength $group]) / 2}] [expr {($above_y + $sum_y / [llength $group]) / 2}]
        $copy setPlacementStatus PLACED
        set copy_net [odb::dbNet_create $block clknet_feed_$copies]
        $copy_net setSigType CLOCK
        [$copy findITerm A] connect [[$driver findITerm A] getNet]
        [$copy findITerm Y] connect $copy_net
        set names {}
        foreach member $group {
            set iterm [lindex $member 2]
            $iterm disconnect
            $iterm connect $copy_net
            lappend names [[$iterm getInst] getName]
        }
        puts "cts_done: clkbuf_feed_$copies, a copy of [$driver getName], feeds [join $names {, }]"
        incr copies
    }
}
puts "cts_done: $copies driver copies beside far mouth buffers"

# Put a repeater halfway along the feed of a far gate buffer. A copy of its driver
# would hang on a net near the root: one on the root net itself came to 139 ps of
# slew at SS. The gated branch gets one stage more, which the tree does not balance.
set repeat_reach [ord::microns_to_dbu $::env(CVA_CLOCK_REPEAT_REACH)]
set repeaters 0
foreach buffer [lmap inst [$block getInsts] { expr {[string match clkbuf_gate_* [$inst getName]] ? $inst : [continue]} }] {
    set iterm [$buffer findITerm A]
    set driver [net_driver [$iterm getNet]]
    lassign [$driver getLocation] driver_x driver_y
    lassign [$buffer getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= $repeat_reach} {
        continue
    }
    set repeater [odb::dbInst_create $block [$driver getMaster] clkbuf_repeat_$repeaters]
    $repeater setLocation [expr {($x + $driver_x) / 2}] [expr {($y + $driver_y) / 2}]
    $repeater setPlacementStatus PLACED
    set repeater_net [odb::dbNet_create $block clknet_repeat_$repeaters]
    $repeater_net setSigType CLOCK
    [$repeater findITerm A] connect [$iterm getNet]
    [$repeater findITerm Y] connect $repeater_net
    $iterm disconnect
    $iterm connect $repeater_net
    puts "cts_done: clkbuf_repeat_$repeaters halfway between [$driver getName] and [$buffer getName]"
    incr repeaters
}
puts "cts_done: $repeaters repeaters on the feeds of far gate buffers"

# Delay the cfg_clk tree at its root. cfg_clk reaches the pin 100 ps after
# core_clk, and its two-level tree is some 235 ps shorter than the core_clk tree at
# SS, which leaves the cfg_clk registers 135 ps early on extracted wires. The
# chain takes about 120 ps at SS and 65 ps at FF, so that both corners end within
# 30 ps.
set root [[$block findBTerm cfg_clk] getNet]
set loads [lmap iterm [$root getITerms] { set iterm }]
lassign [[[lindex $loads 0] getInst] getLocation] x y
set net $root
for {set stage 0} {$stage < $::env(CVA_CFG_CLOCK_DELAY_STAGES)} {incr stage} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] clkbuf_cfg_delay_$stage]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block clknet_cfg_delay_$stage]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
}
foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
}
puts "cts_done: $::env(CVA_CFG_CLOCK_DELAY_STAGES) delay buffers at the cfg_clk root"

# Move the tree buffers on the trunks clear of the grid, and legalize the rest
# around them
source $::env(CVA_ROOT)/flow/trunk_sinks.tcl
set cleared [clear_trunk_buffers]
puts "cts_done: [llength $cleared] trunk-fed tree buffers moved clear of the grid"

# Abut each clock gate and its gate buffer to the left of the tree buffer that the
# gate drives. Both nets are then short enough to stay within pin access below M6,
# where the router lays them whatever their layers; 1.8 um apart, it ran 1.5 um of M3.
set abutted {}
foreach gate $gates {
    set loads [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}
    }]
    set feed [net_driver [[$gate findITerm CLK] getNet]]
    if {[llength $loads] != 1 || ![string match clkbuf_gate_* [$feed getName]]} {
        puts "cts_done: [$gate getName] is left in place, with [llength $loads] loads on its clock output"
        continue
    }
    set buffer [lindex $loads 0]
    lassign [$buffer getLocation] x y
    set x [expr {$x - [[$gate getMaster] getWidth]}]
    foreach inst [list $gate $feed] {
        $inst setOrient [$buffer getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend abutted $inst
        if {$inst eq $gate} {
            set x [expr {$x - [[$feed getMaster] getWidth]}]
        }
    }
    puts "cts_done: [$gate getName] and [$feed getName] abut [$buffer getName]"
}

# With CVA_CFG_DELAY_ABUT set, abut the delay chain at the cfg_clk root in one row,
# in order, each output beside the next input, at the free span nearest its first
# buffer. Left to legalization, two stages landed 1.1 um apart in adjacent rows, and
# the router joined them on M2 and M3 beyond pin access.
if {[info exists ::env(CVA_CFG_DELAY_ABUT)] && $::env(CVA_CFG_DELAY_ABUT)} {
    set chain [lmap stage [lsort -integer [lmap inst [$block getInsts] {
        expr {[regexp {^clkbuf_cfg_delay_(\d+)$} [$inst getName] -> stage] ? $stage : [continue]}
    }]] { $block findInst clkbuf_cfg_delay_$stage }]
    set width 0
    foreach inst $chain {
        incr width [[$inst getMaster] getWidth]
    }
    lassign [[lindex $chain 0] getLocation] x y
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    # Spans that the chain must not cover: every cell that legalization will not move
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER} || [$inst isBlock]} {
            lappend held [$inst getBBox]
        }
    }
    # With CVA_CLOCK_TRUNK_SPACING set, the chain's output keeps that far from the
    # pins that it drives, as the trunk-fed buffers do (flow/trunk_sinks.tcl)
    set spacing [trunk_spacing]
    set chain_loads [lmap iterm [[[[lindex $chain end] findITerm Y] getNet] getITerms] {
        expr {[$iterm isInputSignal] ? [$iterm getBBox] : [continue]}
    }]
    set best ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_y [$box yMin]
        set row_cost [expr {abs($row_y - $y)}]
        if {$best ne "" && $row_cost >= $best_cost} {
            continue
        }
        set row_held [lmap b $held { expr {[$b yMin] < [$box yMax] && [$b yMax] > $row_y ? [list [$b xMin] [$b xMax]] : [continue]} }]
        for {set sites 0} {$sites <= 400} {incr sites} {
            set cost [expr {$row_cost + $sites * $site_width}]
            if {$best ne "" && $cost >= $best_cost} {
                break
            }
            set found 0
            foreach new_x [list [expr {$x + $sites * $site_width}] [expr {$x - $sites * $site_width}]] {
                set snapped [expr {[$box xMin] + (($new_x - [$box xMin]) / $site_width) * $site_width}]
                set far 1
                foreach load $chain_loads {
                    if {abs(($snapped + $width) - ([$load xMin] + [$load xMax]) / 2) +
                        abs($row_y + [$box dy] / 2 - ([$load yMin] + [$load yMax]) / 2) < $spacing} {
                        set far 0
                    }
                }
                if {$far && $snapped >= [$box xMin] && $snapped + $width <= [$box xMax] &&
                    ![spans_meet $row_held $snapped [expr {$snapped + $width}]]} {
                    set best [list $snapped $row_y [$row getOrient]]
                    set best_cost $cost
                    set found 1
                    break
                }
            }
            if {$found} {
                break
            }
        }
    }
    if {$best eq ""} {
        error "cts_done: no free span for the cfg_clk delay chain"
    }
    lassign $best x y orient
    foreach inst $chain {
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend abutted $inst
        incr x [[$inst getMaster] getWidth]
    }
    puts "cts_done: [llength $chain] cfg_clk delay buffers abut in one row at ([ord::dbu_to_microns [lindex $best 0]], [ord::dbu_to_microns $y])"
}
global_connect
detailed_placement
foreach inst [concat $cleared $abutted] {
    $inst setPlacementStatus PLACED
}
count_unclear_trunk_buffers "after the tree"

# Hold the trunks to the grade's layers and rule
grade_clock_wiring

# Read the constraints again against the built tree, so that the port budgets count
# from the mean clock arrival, then repair setup and hold
set ::clock_tree_built 1
source $::env(CVA_FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
count_unclear_trunk_buffers "after repair"
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
