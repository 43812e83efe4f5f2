# Oropendola-CVA release 4.0 layout constraints

source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] constraints cva_flow.sdc]

# Clock transitions
# The layout aims 10 ps under the 70 ps limit, which release 3.0 met exactly, because
# sign-off's extraction can read the mouth feeds slower than the router's.
set_max_transition -clock_path 60 [all_clocks]
