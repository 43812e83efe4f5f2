# Oropendola-CVA release 3.0, the 900 MHz grade: scan shift mode
#
# Scan shift keeps 10 ns on both clocks at every grade, so the mission's shift
# constraints are read unchanged; this file lets the grade name one folder for both modes.
source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] constraints cva_shift.sdc]
