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
set slack_max [expr {[info exists ::env(CVA_SLACK_MAX)] ? $::env(CVA_SLACK_MAX) : 0}]
report_checks -path_delay $delay -format full_clock_expanded -group_path_count $limit -endpoint_path_count 1 \
    -slack_max $slack_max -digits 2 -fields {fanout} > $::env(CVA_PATHS_OUT)

# Give the worst slack at each endpoint of a list, one name a line
if {[info exists ::env(CVA_ENDPOINTS)]} {
    set input [open $::env(CVA_ENDPOINTS)]
    set out [open $::env(CVA_ENDPOINTS_OUT) w]
    foreach name [split [string trim [read $input]] \n] {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set pin [get_ports -quiet $name]
        }
        if {$pin eq ""} {
            puts $out "$name missing"
            continue
        }
        set path [lindex [find_timing_paths -to $pin -path_delay $delay] 0]
        puts $out [format "%s %.2f" $name [expr {$path eq "" ? 1e9 : [get_property $path slack]}]]
    }
    close $input
    close $out
}
report_tns -digits 2
report_wns -digits 2
puts "grade_paths: $delay paths with slack under $slack_max ps written to $::env(CVA_PATHS_OUT)"
