# Oropendola-CVA layout constraints

# The layout flow times the functional mode with scan_en and test_mode left free, so
# that the paths along the scan chains get hold repair. Sign-off holds both at 0 in
# functional mode and at 1 in shift mode.
set constraints_dir [file dirname [file normalize [info script]]]
source [file join $constraints_dir cva_functional.tcl]

# test inputs
# The tester holds scan_en and test_mode for many cycles, and no port budget covers
# them. Bound them to one core_clk period from the pin and drop their hold checks.
set test_inputs [get_ports {scan_en test_mode}]
set_max_delay -ignore_clock_latency $core_period -from $test_inputs
set_false_path -hold -from $test_inputs

# Give the chain ends the tester budgets of shift mode, so that their hold is
# repaired. Setup is timed here at the functional periods, which only tightens it.
source [file join $constraints_dir cva_scan.tcl]
