# Synthesis of cva

# Inputs come from tools/flow.mk through the environment
set rtl_files $::env(CVA_RTL_FILES)
set sdc_file $::env(CVA_SYNTH_SDC)
set netlist $::env(CVA_NETLIST)
set reports $::env(CVA_SYNTH_REPORTS)
file mkdir $reports
set_thread_count $::env(CVA_THREADS)

# Read the slow corner, logic first and macros last: the first file sets the units
read_liberty {*}$::env(CVA_SLOW_LIBS)
read_liberty {*}$::env(CVA_MACRO_LIBS)
read_lef $::env(CVA_TECH_LEF)
read_lef {*}$::env(CVA_CELL_LEFS)

# Bar the cells that layout bars, flops without a scan twin, latches and inferred gates.
# DFFHQx4 has a Q output and no SDFH twin with the same pins.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQNx1_* DHLx* DLLx* SDF* ICG*}

# Keep registers as written, so that the netlist pairs with the RTL register by register
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_tap_names

# Keep the wrappers' macro and clock-gate instances
set_design_rules -keep_cells -keep_macros
set_tie_cells -per_port

read_rtl -top cva {*}$rtl_files
# A speed grade's constraints read the mission's, in the folder beside tools/
set mission_constraints [file normalize [file join [file dirname [info script]] .. constraints]]
read_sdc -read_dir /opt/signoff -read_dir [file dirname $sdc_file] -read_dir $mission_constraints $sdc_file

synthesize -effort $::env(CVA_SYNTH_EFFORT) -stages $reports/stages

report_results > $reports/synth_results.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
report_cell_usage -flat > $reports/synth_cells.txt
report_checks -path_count 20 -format end > $reports/synth_ends.txt
write_netlist $netlist

# Track the SLVT share of the netlist against the 32% limit
set netlist_text [open $netlist r]
set counts [dict create]
while {[gets $netlist_text line] >= 0} {
    if {[regexp {^\s+\S+_ASAP7_75t_(SL|L|R)\s} $line -> vt]} {
        dict incr counts $vt
    }
}
close $netlist_text
set total 0
foreach count [dict values $counts] {
    incr total $count
}
set slvt [expr {[dict exists $counts SL] ? [dict get $counts SL] : 0}]
set share [expr {$total ? 100.0 * $slvt / $total : 0.0}]
set summary [format "SLVT share %.1f %% of %d cells (limit 32 %%)" $share $total]
set out [open $reports/synth_vt.txt w]
puts $out $summary
close $out
puts "synthesis: $summary"
if {$share > 32.0} {
    error "synthesis: the SLVT share is over its limit"
}
