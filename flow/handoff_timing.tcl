# Endpoint slacks under one set of constraints

set sdc $::env(CVA_SDC)
set output $::env(CVA_TIMING)
puts "handoff_timing: timing $::env(CVA_NETLIST) under $sdc"

# Read the routed netlist and its parasitics at the slow corner
foreach lib $::env(CVA_LIBS) {
    read_liberty $lib
}
read_verilog $::env(CVA_NETLIST)
link_design cva
read_spef $::env(CVA_SPEF)

# Read the constraints. A stand-alone SDC is read as plain SDC from a folder of its
# own, so that any file that it sourced would be missing.
if {[info exists ::env(CVA_PROJECT)]} {
    set ::clock_tree_built 1
    cd $::env(CVA_ROOT)
    source $sdc
} else {
    cd [file dirname [file normalize $sdc]]
    read_sdc $sdc
}

# Read a report back from its file
proc read_report {file} {
    set input [open $file]
    set text [read $input]
    close $input
    file delete $file
    return $text
}

# List the clocks, the checks of the constraints and every endpoint's worst slack
set out [open $output w]
foreach clock [all_clocks] {
    puts $out "clock [get_name $clock] period [get_property $clock period]"
}
set report $output.report
check_setup -verbose > $report
puts $out [read_report $report]
foreach side {max min} {
    report_checks -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
        -format end -digits 2 > $report
    set text [read_report $report]
    set lines [lmap line [split $text \n] { expr {[regexp {\s-?[0-9.]+ \((MET|VIOLATED)\)$} $line] ? $line : [continue]} }]
    if {![llength $lines]} {
        error "handoff_timing: no endpoint is timed for $side"
    }
    foreach line [lsort $lines] {
        puts $out "$side $line"
    }
    set worst [lindex [lsort -real -index end-1 [lmap line $lines { lrange $line 0 end }]] 0]
    puts "handoff_timing: [llength $lines] endpoints for $side, worst slack [lindex $worst end-1] ps at [lindex $worst 0]"
}
close $out
