# Hand-off parasitics

read_db $::env(CVA_ODB)

# Extract each corner with its model of the platform's rules
foreach {corner model} $::env(CVA_SPEF_MODELS) {
    define_process_corner -ext_model_index $model $corner
    extract_parasitics -ext_model_file $::env(CVA_RCX_RULES)
    write_spef [file join $::env(CVA_SPEF_DIR) cva_$corner.spef]
    puts "write_spef: $corner from model $model of [file tail $::env(CVA_RCX_RULES)]"
}
