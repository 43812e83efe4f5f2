# Release 4.0 before the clock tree

source $::env(CVA_FLOW_DIR)/cts_start.tcl

# Apply the clock transition aim, so that the tree builder sizes the leaves and
# repairs the clock nets to it
source $::env(CVA_ROOT)/rel4/constraints/cva_clock_aim.tcl
puts "cts_start: clock transition aim applied before the tree"
