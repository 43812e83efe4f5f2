# Before global routing

# Hold the clock trunks to the grade's layers and rule again: the stage reads the
# database, and the repairs since the tree may have added trunk nets
set ::clock_trunks [grade_clock_wiring]

# Keep global routes off M7 under the M9 straps. The grid's via stacks from M6 to M9
# leave a 1.6 um M7 pad across each M9 strap every 5.4 um, and a clock trunk that the
# global router sent up such a column left M7 at a pad for a jog on M5. An obstruction
# there would break spacing to the pads, so the capacity is taken away instead.
source $::env(CVA_ROOT)/flow/trunk_sinks.tcl
set die [[ord::get_db_block] getDieArea]
set columns 0
foreach stripe [grid_stripes M9] {
    lassign [lmap value [lrange $stripe 1 end] { ord::dbu_to_microns $value }] x0 y0 x1 y1
    set x0 [expr {max($x0 - 0.064, [ord::dbu_to_microns [$die xMin]])}]
    set x1 [expr {min($x1 + 0.064, [ord::dbu_to_microns [$die xMax]])}]
    set_global_routing_region_adjustment [list $x0 $y0 $x1 $y1] -layer M7 -adjustment 1.0
    incr columns
}
puts "route_start: no global routes on M7 in $columns columns under the M9 straps"

# The router's clock layer range leaves out the nets into the clock gates, which
# the grade counts as trunk nets. The router's own rules file names them one by one.
source_env_var_if_exists CVA_ROUTER_RULES
