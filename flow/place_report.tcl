# Placement summary

set block [ord::get_db_block]
estimate_parasitics -placement
set report [open $::env(REPORTS_DIR)/place_summary.txt w]

# Count cells by kind and threshold
set counts [dict create cells 0 macros 0 taps 0 flops 0 scan_flops 0 clock_gates 0 buffers 0 slvt 0]
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        dict incr counts macros
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[string match TAPCELL* $name]} {
        dict incr counts taps
        set tap_area [expr {$tap_area + $area}]
        continue
    }
    dict incr counts cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL $name]} { dict incr counts slvt }
    if {[regexp {^(DFF|SDF)} $name]} { dict incr counts flops }
    if {[string match SDF* $name]} { dict incr counts scan_flops }
    if {[string match ICG* $name]} { dict incr counts clock_gates }
    if {[regexp {^(BUF|HB)} $name]} { dict incr counts buffers }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

puts $report "placement summary"
puts $report [format "core                %.2f x %.2f um" [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]
puts $report [format "utilization         %.1f %% (cells, taps and macros over the core)" \
                  [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
puts $report [format "cell area           %.1f um2, macros %.1f um2, taps %.1f um2" $cell_area $macro_area $tap_area]
dict for {kind count} $counts {
    puts $report [format "%-19s %d" $kind $count]
}
puts $report [format "slvt share          %.1f %% of cells (limit 32 %%)" [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]

# Setup at the slow corner
puts $report [format "wns slow            %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "tns slow            %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]

# List the worst paths with their logic depth
puts $report "\nworst paths: slack ps, logic depth, start, end"
foreach path_end [find_timing_paths -path_delay max -group_path_count 30 -endpoint_path_count 1 -sort_by_slack] {
    set start [get_property $path_end startpoint]
    set depth 0
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output" && ![get_property $pin is_port] &&
            [get_property $pin instance] ne [get_property $start instance]} {
            incr depth
        }
    }
    puts $report [format "%8.1f %3d %s %s" [get_property $path_end slack] $depth \
                      [get_full_name $start] [get_full_name [get_property $path_end endpoint]]]
}
close $report
