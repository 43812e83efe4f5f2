# Oropendola-CVA functional mode

source [file join [file dirname [file normalize [info script]]] cva_functional.tcl]

# test inputs
# Hold scan_en and test_mode at 0, their functional values. The layout flow leaves
# them free so that the scan paths get hold repair, and shift mode holds them at 1.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
