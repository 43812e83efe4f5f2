# Oropendola-CVA release 3.0, the 900 MHz grade: layout constraints
#
# The grade's periods, then the mission's constraints unchanged
set rel3_constraints [file dirname [file normalize [info script]]]
source [file join $rel3_constraints cva_periods.tcl]
source [file join [file dirname [file dirname $rel3_constraints]] constraints cva_flow.sdc]
