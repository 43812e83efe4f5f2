# After the clock tree, at a speed grade

source $::env(CVA_FLOW_DIR)/cts_done.tcl

proc report_worst_slack_text {} {
    return [format "setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
}

# Size up the drivers of the nets that the feed copies hang on. The copies come
# after the stage sizes the mouth and gate feeds, and at 900 MHz one copy on
# clknet_3_0_0_core_clk took the inputs of two level-4 buffers to 76 ps at SS.
set block [ord::get_db_block]
set resized_feeds {}
foreach copy [lmap inst [$block getInsts] { expr {[string match clkbuf_feed_* [$inst getName]] ? $inst : [continue]} }] {
    set driver [net_driver [[$copy findITerm A] getNet]]
    set name [[$driver getMaster] getName]
    if {$driver ni $resized_feeds && [regexp {^BUFx([0-9]+)f?_ASAP7_75t_(\w+)$} $name -> size vt] && $size < 24} {
        $driver swapMaster [[ord::get_db] findMaster BUFx24_ASAP7_75t_$vt]
        lappend resized_feeds $driver
        puts "grade_cts_done: [$driver getName] sized from $name to BUFx24, it feeds [$copy getName]"
    }
}
puts "grade_cts_done: [llength $resized_feeds] drivers of feed copies sized up"

detailed_placement
estimate_parasitics -placement

# Count the logic cells by threshold, the tree and physical cells aside
proc threshold_counts {} {
    set counts {R 0 L 0 SL 0}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {[regexp {^(TAPCELL|FILLER|DECAP|TIE)} $name] || [string match clkbuf_* [$inst getName]] ||
            ![regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
            continue
        }
        dict incr counts $vt
    }
    return $counts
}

# Swap thresholds and sizes on the critical cones, before the last hold repair,
# toward CVA_VT_MARGIN ps of setup slack at SS
if {[info exists ::env(CVA_VT_MARGIN)] && $::env(CVA_VT_MARGIN) ne ""} {
    set before [threshold_counts]
    puts "grade_vt: before [report_worst_slack_text]"
    repair_timing -setup -sequence "sizeup,vt_swap" -setup_margin $::env(CVA_VT_MARGIN) -skip_last_gasp
    set after [threshold_counts]
    set total [tcl::mathop::+ {*}[dict values $after]]
    foreach vt {R L SL} {
        puts [format "grade_vt: %-2s %6d cells before, %6d after" $vt [dict get $before $vt] [dict get $after $vt]]
    }
    puts [format "grade_vt: SLVT share of the logic cells %.2f%% (limit 32%% of instances)" \
              [expr {100.0 * [dict get $after SL] / $total}]]
    puts "grade_vt: after [report_worst_slack_text]"
    detailed_placement
    estimate_parasitics -placement
}

# Repair setup and hold again
repair_timing_helper
detailed_placement

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
