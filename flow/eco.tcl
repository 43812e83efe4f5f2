# Post-route ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set log [open $::env(REPORTS_DIR)/eco.txt w]

# Time on the extracted wires, passed to the timer through a SPEF
proc eco_state {} {
    set spef [file join $::env(RESULTS_DIR) 5_4_eco.spef]
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef $spef
    set file [file join $::env(REPORTS_DIR) eco_slew.rpt]
    report_check_types -max_slew -max_capacitance -violators > $file
    set text [open $file]
    set pins {}
    set slews {}
    set loads {}
    set section {}
    while {[gets $text line] >= 0} {
        regexp {^max (slew|capacitance)} $line -> section
        if {[regexp {^(\S+)\s+-?[0-9.]+\s+(-?[0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> pin value]} {
            lappend pins $pin
            if {$section eq "slew"} {
                dict set slews $pin $value
            } else {
                lappend loads $pin
            }
        }
    }
    close $text
    return [dict create setup [sta::worst_slack -max] hold [sta::worst_slack -min] \
                limits [lsort -unique $pins] slews $slews loads $loads]
}
proc eco_line {label state} {
    format "%-7s setup %7.1f ps  hold %7.1f ps  %d pins over a slew or load limit" $label \
        [dict get $state setup] [dict get $state hold] [llength [dict get $state limits]]
}
set before [eco_state]
puts $log [eco_line before $before]
puts "eco: [eco_line before $before]"
foreach pin [dict get $before limits] {
    puts $log "over a limit: $pin"
}

# Leave a layout with nothing to repair as it is. A hold margin above 0 may be asked
# for, to aim further than the limit; none below it is taken.
set hold_margin 0
if {[info exists ::env(CVA_ECO_HOLD_MARGIN)]} {
    set hold_margin $::env(CVA_ECO_HOLD_MARGIN)
}
if {$hold_margin < 0} {
    error "eco: a hold margin below 0 would loosen the limit"
}
if {[dict get $before setup] >= 0 && [dict get $before hold] >= $hold_margin &&
    ![llength [dict get $before limits]]} {
    puts $log "nothing to repair: the routed layout is written unchanged"
    puts "eco: nothing to repair, the routed layout is written unchanged"
    close $log
    write_db $::env(RESULTS_DIR)/5_4_eco.odb
    exit
}

# Keep the trunk layers and rule through the new routes
source $::env(CVA_FLOW_DIR)/route_start.tcl

# Note the cells and their masters before the repair
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
remove_fillers

# Repair setup, hold, slew and load in rounds on the extracted wires, each round
# routed again, by the router's own repair script
if {![info exists ::env(CVA_ECO_REPAIR)] || ![file exists $::env(CVA_ECO_REPAIR)]} {
    error "eco: no repair script is given in CVA_ECO_REPAIR"
}
source $::env(CVA_ECO_REPAIR)
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
if {![design_is_routed]} {
    error "eco: the design has unrouted nets after the repair"
}

# Stop on any routing fault that the repair rounds left
set report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
drt::check_drc -output_file $report
set text [open $report]
set faults [regexp -all -line {^violation type} [read $text]]
close $text
puts $log "$faults routing faults after the repair ($report)"
if {$faults} {
    error "eco: $faults routing faults after the repair, listed in $report"
}

# Log every cell that the repair added, removed or resized
set added 0
set resized 0
set seen {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    dict set seen $name 1
    if {[string match FILLER* $name]} {
        continue
    }
    if {![dict exists $masters $name]} {
        puts $log "added   $name $master"
        incr added
    } elseif {[dict get $masters $name] ne $master} {
        puts $log "resized $name [dict get $masters $name] -> $master"
        incr resized
    }
}
set removed 0
dict for {name master} $masters {
    if {![dict exists $seen $name] && ![string match FILLER* $name]} {
        puts $log "removed $name $master"
        incr removed
    }
}
set after [eco_state]
puts $log [eco_line after $after]
foreach pin [dict get $after limits] {
    puts $log "still over a limit: $pin"
}
puts $log "$added cells added, $resized resized, $removed removed"
puts "eco: [eco_line after $after]"
puts "eco: $added cells added, $resized resized, $removed removed"

# Stop on whatever the rounds could not mend, and keep that layout only under
# another name, so that no later stage takes it for a finished one
set left {}
if {[dict get $after setup] < 0} {
    lappend left [format "setup %.1f ps" [dict get $after setup]]
}
if {[dict get $after hold] < 0} {
    lappend left [format "hold %.1f ps" [dict get $after hold]]
}
# A layout's clock transition aim under the grade's limit (CVA_ECO_SLEW_STOP, in ps)
# is reported pin by pin, and only a slew over the grade's limit stops the stage
foreach pin [dict get $after limits] {
    if {[info exists ::env(CVA_ECO_SLEW_STOP)] && [dict exists $after slews $pin] &&
        $pin ni [dict get $after loads] && [dict get $after slews $pin] <= $::env(CVA_ECO_SLEW_STOP)} {
        puts $log "over the aim only: $pin [dict get $after slews $pin] ps"
        puts "eco: over the aim only: $pin [dict get $after slews $pin] ps, within the grade's $::env(CVA_ECO_SLEW_STOP) ps"
        continue
    }
    lappend left "$pin over a slew or load limit"
}
if {[llength $left]} {
    puts $log "left unmended: [join $left {; }]"
    close $log
    write_db $::env(RESULTS_DIR)/5_4_eco_unmended.odb
    error "eco: the repair rounds left [llength $left] misses: [join $left {; }]"
}
close $log
write_db $::env(RESULTS_DIR)/5_4_eco.odb
