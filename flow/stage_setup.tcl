# Stage setup

# The stage SDC that the flow writes out keeps no derates or transition limits,
# so every stage applies the wire values and then the automotive grade again.
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(CVA_ROOT)/constraints/cva_grade.tcl

# Estimate clock wires as M6, where the grade puts the trunks
set_wire_rc -clock -layer M6
