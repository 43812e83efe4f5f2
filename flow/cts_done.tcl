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
        if {[regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
            dict lappend leaves [clock_root [[$inst findITerm A] getNet]] $inst
            break
        }
    }
}

# Clock each macro one leaf stage ahead of its registers: hang its clock pin on the
# input net of the nearest leaf cell of its own clock. The macro inputs gain that
# stage as hold margin, and the read data leave a stage earlier.
foreach {iterm clock} $::macro_clock_pins {
    lassign [$iterm getAvgXY] found x y
    set best ""
    foreach leaf [dict get $leaves $clock] {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    set net [[$best findITerm A] getNet]
    $iterm connect $net
    puts [format "cts_done: %s/%s on %s, %.1f um from %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
              [$net getName] [ord::dbu_to_microns $best_distance] [$best getName]]
}

# Hold the trunks to the grade's layers and rule
grade_clock_wiring

# Read the constraints again against the built tree, so that the port budgets count
# from the mean clock arrival, then repair setup and hold
set ::clock_tree_built 1
source $::env(CVA_ROOT)/constraints/cva_flow.sdc
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
