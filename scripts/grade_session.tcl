# Constraints of one mode and corner as the timer holds them

foreach name {GRADE_LEFS GRADE_LIBS GRADE_NETLIST GRADE_SDC GRADE_OUT SIGNOFF_MODE SIGNOFF_CORNER SIGNOFF_ROLE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "grade_session: FAIL: $name is not set"
        exit 1
    }
    set ::$name $::env($name)
}

# Set the mode's own variables in Tcl too, as sign-off does
if {[info exists ::env(GRADE_VARS)]} {
    foreach name $::env(GRADE_VARS) {
        set ::$name $::env($name)
    }
}
puts "grade_session: mode $::SIGNOFF_MODE, corner $::SIGNOFF_CORNER ($::SIGNOFF_ROLE)"

# Load the corner's libraries and the routed netlist
suppress_message STA 1212
foreach lef $::GRADE_LEFS {
    read_lef $lef
}
foreach lib $::GRADE_LIBS {
    read_liberty $lib
}
read_verilog $::GRADE_NETLIST
link_design cva

# Read the mode's constraints after sign-off's SDC procedures, with the tree built
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
foreach sdc $::GRADE_SDC {
    puts "grade_session: reading $sdc"
    if {[catch {source $sdc} message]} {
        puts "grade_session: FAIL: $sdc: $message"
        exit 1
    }
}

# Write back what is in force, with the time unit that it is written in
write_sdc -no_timestamp $::GRADE_OUT
set written [open $::GRADE_OUT a]
puts $written "# grade_session: time units per ps [sta::time_sta_ui 1e-12]"
close $written
puts "grade_session: constraints in force written to $::GRADE_OUT"
