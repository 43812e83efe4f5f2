# Map a cone to the spare types

set_thread_count 1
read_liberty {*}$::env(CVA_SPARE_LIBS)

# Bar every cell but the spare types
set_dont_use *
unset_dont_use $::env(CVA_SPARE_TYPES)
set_design_rules -same_polarity
read_rtl -top eco_cone $::env(CVA_CONE_RTL)
synthesize -effort high
report_cell_usage -flat
write_netlist $::env(CVA_CONE_NETLIST)
