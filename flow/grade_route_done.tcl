# After global routing, at a speed grade

# Move the hold buffers behind merge gates on setup-critical registers to the
# gates' other inputs, on global-route parasitics, where the stage's hold repair
# has put its last buffers
if {[info exists ::env(CVA_HOLD_BRANCH_SLACK)] && $::env(CVA_HOLD_BRANCH_SLACK) ne ""} {
    estimate_parasitics -global_routing
    global_route -start_incremental
    source $::env(CVA_FLOW_DIR)/hold_branches.tcl
    detailed_placement
    global_route -end_incremental

    # Repair what the move leaves, as the stage does
    estimate_parasitics -global_routing
    repair_timing_helper
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    report_worst_slack -max
    report_worst_slack -min
}
