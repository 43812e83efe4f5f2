# Oropendola-CVA layout constraints

# The layout flow times the functional mode with scan_en and test_mode left free, so
# that the paths along the scan chains get hold repair. Sign-off holds both at 0 in
# functional mode and at 1 in shift mode.
source [file join [file dirname [file normalize [info script]]] cva_functional.tcl]
