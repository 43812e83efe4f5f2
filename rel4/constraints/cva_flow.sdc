# Oropendola-CVA release 4.0 layout constraints

source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] constraints cva_flow.sdc]

# Clock transitions
source [file join [file dirname [file normalize [info script]]] cva_clock_aim.tcl]
