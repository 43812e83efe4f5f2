# Functional clocks, grade and ports

set constraints_dir [file dirname [file normalize [info script]]]

# Periods in ps. A speed grade's constraints set ::cva_core_period and
# ::cva_cfg_period before they source these; the mission's 800 MHz is the default.
set core_period_ps [expr {[info exists ::cva_core_period] ? $::cva_core_period : 1250}]
set cfg_period_ps [expr {[info exists ::cva_cfg_period] ? $::cva_cfg_period : 2 * $core_period_ps}]

# core_clk
create_clock -name core_clk -period $core_period_ps [get_ports core_clk]
set_clock_uncertainty -setup 40 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# cfg_clk
# The divider outside the block delays cfg_clk behind core_clk by 50 ps to 150 ps,
# a divide-by-2 flop and its buffer from the fast to the slow corner. The integration
# notes give the same window. Its middle is the source latency, and its half width
# goes into the uncertainty between the two clocks below, the only paths on which
# the divider moves one edge against the other; as an early and a late latency it
# would also set cfg_clk's own launch against its own port budgets.
create_clock -name cfg_clk -period $cfg_period_ps [get_ports cfg_clk]
set_clock_latency -source 100 [get_clocks cfg_clk]
set_clock_uncertainty -setup 75 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# between the clocks
# Add the 50 ps half width of the divider window to the setup and hold uncertainty.
set_clock_uncertainty -setup 125 -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -setup 125 -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_clock_uncertainty -hold 58 -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -hold 58 -from [get_clocks cfg_clk] -to [get_clocks core_clk]

source [file join $constraints_dir cva_grade.tcl]
source [file join $constraints_dir cva_ports.tcl]
source [file join $constraints_dir cva_budgets.tcl]
