# Hand-off timing view of one corner

read_db $::env(CVA_ODB)
foreach lib $::env(CVA_VIEW_LIBS) {
    read_liberty $lib
}
read_spef $::env(CVA_SPEF)

# Read the functional constraints with the corner's grade. The input drivers are left
# out, because the view would count the clock port's driving cell into every arc.
rename set_driving_cell constraints_set_driving_cell
proc set_driving_cell {args} {}
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_ROLE) $::env(CVA_VIEW_ROLE)
set ::clock_tree_built 1
source $::env(CVA_SDC)

write_timing_model -library_name cva_$::env(CVA_VIEW_CORNER) $::env(CVA_VIEW_LIB)
