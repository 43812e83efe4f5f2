# Clock arrival estimate of a stage before routing

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CVA_STAGE).odb $::env(CVA_STAGE).sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Report each clock's register arrival at both corners, and both clocks together
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set all {}
foreach clock {core_clk cfg_clk} {
    dict for {corner pins} [::clock_arrival::sinks $clock] {
        set values [dict values $pins]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        dict set means $clock $corner $mean
        dict lappend all $corner {*}$values
        puts [format "clock_estimate: %-8s %-5s %6d registers, least %6.1f mean %6.1f most %6.1f spread %5.1f ps" \
                  $clock $corner [llength $values] [tcl::mathfunc::min {*}$values] $mean \
                  [tcl::mathfunc::max {*}$values] [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
    }
}
dict for {corner values} $all {
    puts [format "clock_estimate: both     %-5s spread %5.1f ps, cfg_clk mean less core_clk mean %5.1f ps" $corner \
              [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] \
              [expr {[dict get $means cfg_clk $corner] - [dict get $means core_clk $corner]}]]
}
report_worst_slack -max
report_worst_slack -min
