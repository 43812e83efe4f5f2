# Synthesis of cva by unit

# Inputs come from tools/synth_units.mk through the environment
set rtl_files $::env(CVA_RTL_FILES)
set sdc_file $::env(CVA_SYNTH_SDC)
set reports $::env(CVA_SYNTH_REPORTS)
file mkdir $reports
set_thread_count $::env(CVA_THREADS)

# Read the libraries as tools/synth.tcl does
read_liberty {*}$::env(CVA_SLOW_LIBS)
read_liberty {*}$::env(CVA_MACRO_LIBS)
read_lef $::env(CVA_TECH_LEF)
read_lef {*}$::env(CVA_CELL_LEFS)

# Apply the settings of tools/synth.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQNx1_* DHLx* DLLx* SDF* ICG*}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_tap_names
set_design_rules -keep_cells -keep_macros
set_tie_cells -per_port

# Keep the units as modules of their own
# Memory wrappers, clock gates and reset synchronizers stay flat in their parents,
# so their cells count in the top or in the unit that holds them.
set units {
    cva_mac_lane
    cva_score_tree
    cva_normalize
    cva_softmax
    cva_stream_out
    cva_sequencer
    cva_bilinear
    cva_project
    cva_feat_rx
    cva_stream_in
    cva_cfg
}
set_keep_hierarchy {*}$units

read_rtl -top cva {*}$rtl_files
set mission_constraints [file normalize [file join [file dirname [info script]] .. constraints]]
read_sdc -read_dir /opt/signoff -read_dir [file dirname $sdc_file] -read_dir $mission_constraints $sdc_file

synthesize -effort $::env(CVA_SYNTH_EFFORT)

# Write the cells of each module and of the whole
report_results > $reports/synth_units_results.txt
report_cell_usage -flat > $reports/synth_units_flat.txt
report_cell_usage > $reports/synth_units_cells.txt
puts "synthesis: cells by module in $reports/synth_units_cells.txt"
