# Oropendola-CVA functional mode

source [file join [file dirname [file normalize [info script]]] cva_functional.tcl]

# test inputs
# Hold scan_en and test_mode at 0, their functional values. The layout flow leaves
# them free so that the scan paths get hold repair, and shift mode holds them at 1.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# scan ports
# No tester drives scan_in or strobes scan_out in functional operation, and no port
# budget of the specification covers them. Bound scan_in to one core_clk period from
# the pin and drop its hold check, and bound the chain ends to scan_out to one period.
set_max_delay -ignore_clock_latency $core_period -from [get_ports scan_in[*]]
set_false_path -hold -from [get_ports scan_in[*]]
set_max_delay $core_period -to [get_ports scan_out[*]]
