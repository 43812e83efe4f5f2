# Top-level timing of the block's views

# clocks, ideal at the block's pins
# The views' arcs count the block's own tree from its clock pins. The timer takes the
# views' tree delays out of them again for an ideal clock, so the clocks are
# propagated here, through no wire or cell of the top, to reach the pins at once.
# A speed grade's periods come from its own file; the mission's are the default.
if {[info exists ::env(CVA_PERIODS)]} {
    source $::env(CVA_PERIODS)
}
set core_period_ps [expr {[info exists ::cva_core_period] ? $::cva_core_period : 1250}]
set cfg_period_ps [expr {[info exists ::cva_cfg_period] ? $::cva_cfg_period : 2 * $core_period_ps}]
create_clock -name core_clk -period $core_period_ps [get_ports core_clk]
set_clock_uncertainty -setup 40 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
create_clock -name cfg_clk -period $cfg_period_ps [get_ports cfg_clk]
set_clock_latency -source 100 [get_clocks cfg_clk]
set_clock_uncertainty -setup 75 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]
set_propagated_clock [all_clocks]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {qry_tvalid qry_tlast qry_tuser qry_tdata* tap_ready feat_valid feat_data* res_tready
                                                                axil_*valid axil_*addr* axil_wdata* axil_wstrb* axil_bready axil_rready}]
set_load 4 [all_outputs]

# Port budgets
# The budgets count from the clock arrival at the block's reference register, which
# the ideal clock here lacks. Move each input delay by that arrival (late for -max,
# early for -min) and each output delay against it (early for -max, late for -min).
set ::clock_tree_built 0
rename set_input_delay top_set_input_delay
rename set_output_delay top_set_output_delay
proc shifted_delay {command input words} {
    set clock [lindex $words [expr {[lsearch -exact $words -clock] + 1}]]
    lassign [dict get $::arrival $clock] early late
    set at [lsearch -regexp $words {^-(max|min)$}]
    set value [lindex $words $at+1]
    if {[lindex $words $at] eq "-max"} {
        set value [expr {$input ? $value + $late : $value - $early}]
    } else {
        set value [expr {$input ? $value + $early : $value - $late}]
    }
    $command {*}[lreplace $words $at+1 $at+1 $value]
}
proc set_input_delay {args} { shifted_delay top_set_input_delay 1 $args }
proc set_output_delay {args} { shifted_delay top_set_output_delay 0 $args }
source [file join $::env(CVA_ROOT) constraints cva_budgets.tcl]
