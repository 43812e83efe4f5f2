# After global placement

source $::env(CVA_FLOW_DIR)/scan_stitch.tcl

# Release the room held at the channel mouths. Global placement has kept the logic
# out of it, and the repair, clock and hold buffers of the macro pins take it later.
set released 0
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
        incr released
    }
}
puts "global_place_done: released $released mouth blockages"
