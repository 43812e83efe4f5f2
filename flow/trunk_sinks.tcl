# Tree buffers on the clock trunks, clear of the grid

# A trunk reaches each of its pins on M6 and M7 and drops to the pin on M5, so each
# pin of a trunk net must lie where M5, M6 and M7 are free: away from the M6 straps
# in y, away from the M5 straps in x, and out of the columns under the M9 straps,
# whose via stacks put an M7 pad across the column every 5.4 um.
set ::trunk_clearance {M5 0.3 M6 0.6 M9 0.3}

# List the supply grid's stripes on the given layers, each as {layer x0 y0 x1 y1}
proc grid_stripes {layers} {
    set block [ord::get_db_block]
    set stripes {}
    foreach supply {VDD VSS} {
        foreach swire [[$block findNet $supply] getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia] && [set layer [[$sbox getTechLayer] getName]] in $layers} {
                    lappend stripes [list $layer [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                }
            }
        }
    }
    return $stripes
}

# Collect the spans that a trunk pin must avoid, in x and in y
proc trunk_keepouts {} {
    set keep_x {}
    set keep_y {}
    foreach stripe [grid_stripes [dict keys $::trunk_clearance]] {
        lassign $stripe layer x0 y0 x1 y1
        set clearance [ord::microns_to_dbu [dict get $::trunk_clearance $layer]]
        if {$layer eq "M6"} {
            lappend keep_y [list [expr {$y0 - $clearance}] [expr {$y1 + $clearance}]]
        } else {
            lappend keep_x [list [expr {$x0 - $clearance}] [expr {$x1 + $clearance}]]
        }
    }
    return [list [lsort -unique $keep_x] [lsort -unique $keep_y]]
}

proc spans_meet {spans low high} {
    foreach span $spans {
        if {[lindex $span 0] < $high && [lindex $span 1] > $low} {
            return 1
        }
    }
    return 0
}

# List the tree buffers on the trunks, each with its pins on trunk nets: the input
# of a buffer that a trunk feeds, and the output of one that drives a trunk. The
# delay chain at the cfg_clk root and the buffers beside the clock gates stay.
proc trunk_fed_buffers {} {
    set pins {}
    foreach net [grade_clock_trunks] {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]] &&
                ![regexp {^clkbuf_(cfg_delay|gate)_} [$inst getName]]} {
                dict lappend pins $inst $iterm
            }
        }
    }
    return $pins
}

# Tell whether a buffer at (x, y) has its trunk pins clear of the keep-outs
proc trunk_pin_clear {keepouts inst iterms x y} {
    lassign $keepouts keep_x keep_y
    set master [$inst getMaster]
    set origin [lindex [$master getOrigin] 0]
    if {[spans_meet $keep_y $y [expr {$y + [$master getHeight]}]]} {
        return 0
    }
    foreach iterm $iterms {
        set pin [[$iterm getMTerm] getBBox]
        if {[spans_meet $keep_x [expr {$x + [$pin xMin] - $origin}] [expr {$x + [$pin xMax] - $origin}]]} {
            return 0
        }
    }
    return [trunk_pin_apart $inst $iterms $x $y]
}

# With CVA_CLOCK_TRUNK_SPACING (um) set, tell whether each trunk pin of a tree
# buffer at (x, y) lies at least that far (Manhattan, centre to centre) from the
# pins of the other tree buffers on its net, the driver and the other loads. The
# router reaches pins below the trunk layers, and where two pins of a trunk net lay
# within 1 um to 4.6 um of each other, it joined them there (M3 and M5 over up to
# 4 um) and left the trunk above: three to six such segments in each of four
# layouts, at no spacing, at 4 um for drivers and loads or for all pins, and at
# 6 um with the narrower search. At 6 um with the search below twice as wide, none
# was left.
# Only the tree builder's own buffers count (clkbuf_<level>_ and clkbuf_leaf_): the
# buffers that this flow places beside macros, mouths and gates stand where they
# are on purpose.
proc tree_builder_buffer {inst} {
    return [regexp {^clkbuf_(leaf_)?[0-9]+_} [$inst getName]]
}

# The spacing of CVA_CLOCK_TRUNK_SPACING in database units, or 0 where it is not set
proc trunk_spacing {} {
    if {![info exists ::env(CVA_CLOCK_TRUNK_SPACING)] || $::env(CVA_CLOCK_TRUNK_SPACING) eq ""} {
        return 0
    }
    return [ord::microns_to_dbu $::env(CVA_CLOCK_TRUNK_SPACING)]
}

proc trunk_pin_apart {inst iterms x y} {
    set spacing [trunk_spacing]
    if {!$spacing || ![tree_builder_buffer $inst]} {
        return 1
    }
    set master [$inst getMaster]
    set origin [lindex [$master getOrigin] 0]
    foreach iterm $iterms {
        set pin [[$iterm getMTerm] getBBox]
        set pin_x [expr {$x + ([$pin xMin] + [$pin xMax]) / 2 - $origin}]
        set pin_y [expr {$y + [$master getHeight] / 2}]
        foreach other [[$iterm getNet] getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst || ![tree_builder_buffer $other_inst] ||
                ([$iterm isOutputSignal] && [$other isOutputSignal])} {
                continue
            }
            set box [$other getBBox]
            if {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y) < $spacing} {
                return 0
            }
        }
    }
    return 1
}

# Move each trunk-fed buffer whose pin is not clear to the nearest free sites that
# are, and hold it there as FIRM through legalization. Returns the moved cells.
proc clear_trunk_buffers {} {
    set block [ord::get_db_block]
    set keepouts [trunk_keepouts]
    set site [[lindex [$block getRows] 0] getSite]
    set row_height [$site getHeight]
    set site_width [$site getWidth]

    # Map the rows and what each row holds
    set rows {}
    set orients {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
        dict set orients [$box yMin] [$row getOrient]
    }
    set row_origin [tcl::mathfunc::min {*}[dict keys $rows]]
    set occupied {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set row_y [expr {$row_origin + (([$box yMin] - $row_origin) / $row_height) * $row_height}]
        for {} {$row_y < [$box yMax]} {incr row_y $row_height} {
            dict lappend occupied $row_y [list [$box xMin] [$box xMax]]
        }
    }

    # Search ten rows and 200 sites each way; with the spacing rule, twice as far,
    # which left 18 buffers short of a clear spot after repair, against 36
    set row_steps 20
    set site_steps 200
    if {[trunk_spacing]} {
        set row_steps 40
        set site_steps 400
    }
    set moved {}
    foreach {inst iterms} [trunk_fed_buffers] {
        lassign [$inst getLocation] x y
        if {[trunk_pin_clear $keepouts $inst $iterms $x $y]} {
            continue
        }
        set width [[$inst getMaster] getWidth]

        # Search rows outward, and sites outward in each row, for the nearest spot
        set best ""
        for {set step 0} {$step <= $row_steps} {incr step} {
            set row_step [expr {$step % 2 ? ($step + 1) / 2 : -$step / 2}]
            set new_y [expr {$y + $row_step * $row_height}]
            set row_cost [expr {abs($row_step) * $row_height}]
            if {![dict exists $rows $new_y] || ($best ne "" && $row_cost >= $best_cost)} {
                continue
            }
            for {set sites 0} {$sites <= $site_steps} {incr sites} {
                set cost [expr {$row_cost + $sites * $site_width}]
                if {$best ne "" && $cost >= $best_cost} {
                    break
                }
                foreach new_x [list [expr {$x + $sites * $site_width}] [expr {$x - $sites * $site_width}]] {
                    set new_right [expr {$new_x + $width}]
                    set inside 0
                    foreach span [dict get $rows $new_y] {
                        if {$new_x >= [lindex $span 0] && $new_right <= [lindex $span 1]} {
                            set inside 1
                        }
                    }
                    if {$inside && ![spans_meet [expr {[dict exists $occupied $new_y] ? [dict get $occupied $new_y] : {}}] $new_x $new_right] &&
                        [trunk_pin_clear $keepouts $inst $iterms $new_x $new_y]} {
                        set best [list $new_x $new_y]
                        set best_cost $cost
                        break
                    }
                }
            }
        }
        if {$best eq ""} {
            puts "trunk_sinks: [$inst getName] has no free spot clear of the grid nearby"
            continue
        }
        lassign $best new_x new_y
        $inst setOrient [dict get $orients $new_y]
        $inst setLocation $new_x $new_y
        $inst setPlacementStatus FIRM
        dict lappend occupied $new_y [list $new_x [expr {$new_x + $width}]]
        lappend moved $inst
    }
    return $moved
}

# Count the trunk-fed buffers whose pin is not clear, and name them
proc count_unclear_trunk_buffers {stage} {
    set keepouts [trunk_keepouts]
    set count 0
    set total 0
    foreach {inst iterms} [trunk_fed_buffers] {
        incr total
        lassign [$inst getLocation] x y
        if {![trunk_pin_clear $keepouts $inst $iterms $x $y]} {
            puts "trunk_sinks: [$inst getName] is not clear of the grid $stage"
            incr count
        }
    }
    puts "trunk_sinks: $count of $total trunk-fed tree buffers not clear of the grid $stage"
}
