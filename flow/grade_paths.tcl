# Failing paths of a routed layout under a speed grade's constraints
#
# Reads the routed netlist and its parasitics at one corner, the grade's functional
# constraints with the built tree, and writes the worst path of every endpoint with
# negative slack, with the clock paths expanded, for scripts/grade_classes.py.

foreach lib $::env(CVA_LIBS) {
    read_liberty $lib
}
read_verilog $::env(CVA_NETLIST)
link_design cva
read_spef $::env(CVA_SPEF)

set ::env(SIGNOFF_ROLE) $::env(CVA_ROLE)
set ::clock_tree_built 1
cd $::env(CVA_ROOT)
source $::env(CVA_SDC)

set delay [expr {$::env(CVA_ROLE) eq "slow" ? "max" : "min"}]
set limit $::env(CVA_PATH_LIMIT)
report_checks -path_delay $delay -format full_clock_expanded -group_path_count $limit -endpoint_path_count 1 \
    -slack_max 0 -digits 2 -fields {fanout} > $::env(CVA_PATHS_OUT)
report_tns -digits 2
report_wns -digits 2
puts "grade_paths: $delay paths with negative slack written to $::env(CVA_PATHS_OUT)"
