# After design repair

# Strip the buffer chains that timing-driven global placement strung on wide nets:
# the control registers that fan out to both lane groups came out as chains of 40
# buffers. Repair then rebuilds those nets as trees. The port buffers stay.
set chains [lmap inst [[ord::get_db_block] getInsts] {
    expr {[string match rebuffer* [$inst getName]] && ![$inst isDoNotTouch] ? [$inst getName] : [continue]}
}]
if {[llength $chains]} {
    remove_buffers {*}$chains
}
puts "resize_done: removed [llength $chains] chain buffers"
estimate_parasitics -placement
repair_design_helper

# Repair setup at the slow corner before detailed placement, so that the clock tree
# starts from a placement that meets the period with the grade in force
repair_timing_helper -setup
