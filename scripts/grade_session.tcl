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

# Load the corner's libraries, the routed netlist and the mode's constraints
source [file join [file dirname [file normalize [info script]]] timed_layout.tcl]
read_timed_layout grade_session $::GRADE_LEFS $::GRADE_LIBS $::GRADE_NETLIST "" $::GRADE_SDC 1

# Write back what is in force, with the time unit that it is written in
write_sdc -no_timestamp $::GRADE_OUT
set written [open $::GRADE_OUT a]
puts $written "# grade_session: time units per ps [sta::time_sta_ui 1e-12]"
close $written
puts "grade_session: constraints in force written to $::GRADE_OUT"
