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

# Clock wiring rule
# Every clock net above the leaf nets runs on M6 and M7 at double width and double
# spacing. The layout flow calls this once the tree is built; timing never does.
# The trunk nets are the clock nets that reach no clock pin of a register or macro,
# so the nets into the clock gates are trunk nets too.
proc grade_clock_trunks {} {
    set block [ord::get_db_block]
    set trunks {}
    set pending [lmap port {core_clk cfg_clk} { [$block findBTerm $port] getNet }]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        set leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [regexp {^(DFF|SDF)} [$master getName]]} {
                set leaf 1
            } elseif {[regexp {^(BUF|INV|CKINV|HB|ICG)} [$master getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend pending [$out getNet]
                    }
                }
            }
        }
        if {!$leaf} {
            lappend trunks $net
        }
    }
    return $trunks
}

proc grade_clock_wiring {} {
    set block [ord::get_db_block]
    if {[[ord::get_db_tech] findNonDefaultRule grade_clock_trunk] eq "NULL" &&
        [$block findNonDefaultRule grade_clock_trunk] eq "NULL"} {
        create_ndr -name grade_clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}
    }
    set trunks [grade_clock_trunks]
    foreach net $trunks {
        assign_ndr -ndr grade_clock_trunk -net [$net getName]
    }
    set_routing_layers -clock M6-M7
    puts "grade: [llength $trunks] clock trunk nets on M6 and M7 at double width and spacing"
    return $trunks
}
