# Changed register inputs by eqcheck

package require json

# Release netlist, patched netlist, work folder, output list, threads, Liberty files
lassign $argv base patched folder changed_file threads
set libraries [lrange $argv 5 end]
set root [pwd]

# eqcheck refuses a path through a link and inputs in its own folder, so it runs in
# the real folder with its inputs one folder below
file mkdir $folder/in $folder/out
set folder [file normalize $folder]
set liberty [join [lmap library $libraries { format '%s' [file normalize $library] }] ", "]
set job [open $folder/job.yaml w]
puts $job "input_paths: \['in/golden.v', 'in/candidate.v'\]"
puts $job "verilog_design1_top: cva"
puts $job "verilog_design2_top: cva"
puts $job "liberty_files: \[$liberty\]"
puts $job "clock: \[core_clk, cfg_clk\]"
puts $job "control_rule: off"
puts $job "max_reported_differences: 2000"
puts $job "budget_wall_s: 1200"
puts $job "threads: $threads"
puts $job "report_json: out/report.json"
puts $job "log_file: out/equiv.log"
close $job

# Each round ties the inputs found so far to 0 in both netlists and proves the
# rest. The report lists a few dozen differences a round, so a patch of some
# hundred register inputs takes a few rounds. A pass proves every other input equal.
set changed {}
for {set round 1} {$round <= 20} {incr round} {
    set tied [open $folder/tied.txt w]
    foreach point $changed {
        puts $tied $point
    }
    close $tied
    exec python3 $root/scripts/eco_cones.py prepare --base $base --patched $patched --tied $folder/tied.txt \
        --golden $folder/in/golden.v --candidate $folder/in/candidate.v >@ stdout

    cd $folder
    set status 0
    if {[catch {exec eqcheck --config job.yaml > out/verdict_$round.txt 2>@1}]} {
        set status [lindex $::errorCode 2]
    }
    cd $root
    puts "eco_compare: round $round, eqcheck exit $status, [llength $changed] inputs tied"
    if {$status == 0} {
        break
    }
    if {$status != 1} {
        error "eco_compare: eqcheck gave no answer (exit $status), see $folder/out/verdict_$round.txt"
    }

    # Take the register inputs that differ from the report
    set text [open $folder/out/report.json]
    set report [json::json2dict [read $text]]
    close $text
    set found 0
    foreach difference [dict get $report comparison differences] {
        set point [dict get $difference candidate]
        if {![regexp {^(.+):data$} $point -> register]} {
            error "eco_compare: $point differs, and only register data inputs are handled"
        }
        if {"$register D" ni $changed} {
            lappend changed "$register D"
            incr found
        }
    }
    if {!$found} {
        error "eco_compare: eqcheck found a difference but named no new register input"
    }
}
if {$status != 0} {
    error "eco_compare: no proof after $round rounds"
}

set out [open $changed_file w]
foreach point [lsort $changed] {
    puts $out $point
}
close $out
puts "eco_compare: [llength $changed] register inputs changed, every other input proved equal"
