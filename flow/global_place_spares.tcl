# After global placement, with spare cells

source $::env(CVA_FLOW_DIR)/global_place_done.tcl
source $::env(CVA_FLOW_DIR)/spares.tcl
