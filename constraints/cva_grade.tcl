# Automotive grade

# Pick the derate table by corner role. Sign-off names the role; a flow session with
# both corners loaded takes the slow table, whose late factors are the larger.
set grade_role slow
if {[info exists ::env(SIGNOFF_ROLE)] && $::env(SIGNOFF_ROLE) ne ""} {
    set grade_role $::env(SIGNOFF_ROLE)
}

# The slow table adds 4% aging to every cell delay. The typical corner takes the fast
# table, which is the 5% OCV and 3% clock-tree allowance alone.
if {$grade_role eq "slow"} {
    set grade_late {data 1.09 clock 1.12 net 1.05 macro 1.14}
} else {
    set grade_late {data 1.05 clock 1.08 net 1.05 macro 1.10}
}
set grade_early {data 0.95 clock 0.92 net 0.95 macro 0.90}

# Derate cells and nets
foreach side {late early} {
    set table [set grade_$side]
    set_timing_derate -$side -data -cell_delay [dict get $table data]
    set_timing_derate -$side -clock -cell_delay [dict get $table clock]
    set_timing_derate -$side -net_delay [dict get $table net]
}

# The SRAM and register-file views are typical only, so they take a wider derate
# on both their clock and data arcs.
set grade_macros [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late -cell_delay [dict get $grade_late macro] $grade_macros
set_timing_derate -early -cell_delay [dict get $grade_early macro] $grade_macros

# Limit transitions below the library's
set_max_transition 150 [current_design]
set_max_transition -clock_path 70 [all_clocks]
