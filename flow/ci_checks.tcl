# Placed design checks for CI

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]
set failed {}

# Record every query of the constraints that finds nothing
namespace eval ::ci { variable empty {} }
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command ::ci::$command
    proc $command {args} [format {
        set found [::ci::%1$s {*}$args]
        if {![llength $found] && "-quiet" ni $args} { lappend ::ci::empty "%1$s $args" }
        return $found
    } $command]
}

# Record the inputs that a set_max_delay bounds from the pin
namespace eval ::ci { variable bounded {} }
rename set_max_delay ::ci::set_max_delay
proc set_max_delay {args} {
    set from [lsearch -exact $args -from]
    if {$from >= 0} {
        foreach port [get_ports -quiet [lindex $args $from+1]] {
            lappend ::ci::bounded [get_full_name $port]
        }
    }
    ::ci::set_max_delay {*}$args
}

# Read the mode's constraints as sign-off reads them
set mode $::env(CVA_MODE)
set mode_sdc [file join $::env(CVA_CONSTRAINTS) cva_$mode.sdc]
puts "ci_checks: reading $mode_sdc"
source $mode_sdc
source $::env(PLATFORM_DIR)/setRC.tcl
if {[llength $::ci::empty]} {
    lappend failed "constraints that match nothing: [join $::ci::empty {; }]"
}

# Unconstrained endpoints. An endpoint that only inputs under a set_max_delay reach
# is bounded by that, as sign-off takes it.
with_output_to_variable setup_text { check_setup -verbose -unconstrained_endpoints }
set open_ends {}
foreach line [split $setup_text "\n"] {
    if {![string match "  *" $line]} {
        continue
    }
    set name [string trim $line]
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        lappend open_ends $name
        continue
    }
    set starts [lmap start [get_fanin -to $pin -startpoints_only] { get_full_name $start }]
    if {[llength [lmap start $starts { expr {$start in $::ci::bounded ? [continue] : $start} }]]} {
        lappend open_ends $name
    }
}
puts "ci_checks: [llength $open_ends] unconstrained endpoints"
if {[llength $open_ends]} {
    lappend failed "unconstrained endpoints in $mode: [lrange $open_ends 0 9]"
}

# Macros: fixed, inside the core, on the grid, apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failed "[$inst getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failed "[$inst getName] lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend failed "[$inst getName] is off the manufacturing grid"
    }
    foreach other $macros {
        set second [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] &&
            [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
            lappend failed "[$inst getName] overlaps [$other getName]"
        }
    }
}
puts "ci_checks: [llength $macros] macros checked"

# Supplies: every supply pin on its net, and each net's grid connected
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open
        }
    }
}
if {$open} {
    lappend failed "$open supply pins without a net"
}
foreach net {VDD VSS} {
    if {[catch { check_power_grid -net $net } message]} {
        lappend failed "supply $net: $message"
    }
}

if {[llength $failed]} {
    foreach failure $failed {
        puts "ci_checks: FAIL $failure"
    }
    error "ci_checks: [llength $failed] checks failed in $mode"
}
puts "ci_checks: $mode passed"
