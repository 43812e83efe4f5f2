# Pin placement

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set core_top [ord::dbu_to_microns [[$block getCoreArea] yMax]]
set band 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set band [expr {max($band, [ord::dbu_to_microns [[$inst getMaster] getHeight]])}]
    }
}

# List the ports that match a pattern, bus bits in ascending order
proc ports {pattern} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[string match $pattern $name]} {
            set bit 0
            regexp {\[(\d+)\]$} $name -> bit
            lappend found [list $name $bit]
        }
    }
    if {![llength $found]} {
        error "pins: no port matches $pattern"
    }
    return [lmap entry [lsort -integer -index 1 $found] { lindex $entry 0 }]
}
proc group {patterns} {
    concat {*}[lmap pattern $patterns { ports $pattern }]
}

# South edge, west to east: query, tap, feature and result groups, control first
set south [concat \
    [group {qry_tvalid qry_tready qry_tlast qry_tuser qry_tdata*}] \
    [group {tap_valid tap_ready tap_addr*}] \
    [group {feat_valid feat_credit feat_data*}] \
    [group {res_tvalid res_tready res_tlast res_tdata*}]]

# West edge, north to south below the macro band: AXI4-Lite, clocks, resets, scan, test
set west [concat \
    [group {axil_awvalid axil_awaddr* axil_awready axil_wvalid axil_wdata* axil_wstrb* axil_wready}] \
    [group {axil_bvalid axil_bresp* axil_bready axil_arvalid axil_araddr* axil_arready}] \
    [group {axil_rvalid axil_rdata* axil_rresp* axil_rready}] \
    [group {core_clk cfg_clk core_rst_n cfg_rst_n scan_en scan_in* scan_out* test_mode}]]

# Every port goes on one edge exactly once
set placed [lsort [concat $south $west]]
set all [lsort [lmap bterm [$block getBTerms] { $bterm getName }]]
if {$placed ne $all || [llength [lsort -unique $placed]] != [llength $placed]} {
    error "pins: the edge lists do not cover the ports exactly once"
}

# Spread a list evenly over a span, on whole tracks
proc spread {names start span pitch offset} {
    set tracks [expr {int(floor($span / ([llength $names] - 1) / $pitch))}]
    if {$tracks < 2} {
        error "pins: [llength $names] pins do not fit in $span um"
    }
    set first [expr {$offset + ceil(($start + ($span - $tracks * $pitch * ([llength $names] - 1)) / 2 - $offset) / $pitch) * $pitch}]
    set places {}
    foreach name $names {
        lappend places $name $first
        set first [expr {$first + $tracks * $pitch}]
    }
    return $places
}

# Place the south pins on M5 and the west pins on M4
set corner 4.0
foreach {name x} [spread $south $corner [expr {$die_width - 2 * $corner}] 0.048 0.012] {
    place_pin -pin_name $name -layer M5 -location [list $x 0] -pin_size {0.024 0.192}
}
# Keep 3 um below the band, which the stacked macros reach 1 um past
set band_bottom [expr {$core_top - $band - 3.0}]
foreach {name y} [spread [lreverse $west] $corner [expr {$band_bottom - $corner}] 0.048 0.012] {
    place_pin -pin_name $name -layer M4 -location [list 0 $y] -pin_size {0.192 0.024}
}
puts "pins: [llength $south] on the south edge, [llength $west] on the west edge"
