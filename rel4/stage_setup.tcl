# Release 4.0 stage setup

source $::env(CVA_FLOW_DIR)/stage_setup.tcl

# Apply the clock transition aim again once the tree is built
# The shared setup has just set the grade's 70 ps clock limit over the aim that the
# stage SDC carries. Stages before the tree keep the grade's limit, because the aim
# there moved the buffering of timing-driven global placement and with it the
# whole placement.
set propagated_clocks [lmap clock [all_clocks] { expr {[get_property $clock is_propagated] ? $clock : [continue]} }]
if {[llength $propagated_clocks]} {
    source $::env(CVA_ROOT)/rel4/constraints/cva_clock_aim.tcl
    puts "stage_setup: clock transition aim applied over the grade's limit"
}
