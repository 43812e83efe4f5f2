# Release 4.0: settings of the clock tree and the stages after it

# Clock transition aim
# The tree stage applies it before the tree is built, and every later stage loads
# its design through a setup that applies it again over the grade's clock limit.
export PRE_CTS_TCL = $(CVA_ROOT)/rel4/cts_start.tcl
export LAYER_PARASITICS_FILE = $(CVA_ROOT)/rel4/stage_setup.tcl
# The post-route repair holds the clock pins to the aim and reports each pin over
# it, but stops only over the grade's 70 ps, so that a miss of the aim is listed
# with its figure. The repair does not resize clock nets, and a tree built 4 ps
# under the aim left eight gate and leaf buffer inputs at up to 78 ps.
export CVA_ECO_SLEW_STOP = 70

# Clock tree
# SLVT buffers and a 40 ps skew bound, as release 3.0 has them: the lower insertion
# delay takes less of the period in OCV and aging derates on paths whose launch and
# capture part early in the tree.
export CVA_CLOCK_VT = SL
export POST_CTS_TCL = $(CVA_FLOW_DIR)/grade_cts_done.tcl
export CTS_ARGS = -max_skew 40 -apply_ndr none \
    -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} \
    -root_buf BUFx24_ASAP7_75t_SL
export CVA_CFG_CLOCK_DELAY_STAGES = 3
# Trunk spacing
# At release 3.0's 9 um the router joined leaf buffers of clknet_5_6__f_core_clk
# that stood 8.5 um and 10.2 um from other trunk pins of their net on M5 (five
# segments, 11.7 um, away from pins): the pins are 12 um apart from this release on.
export CVA_CLOCK_TRUNK_SPACING = 12
# Mouth buffers farther than 40 um from their feed's driver get a copy of it: at 45 um
# release 3.0's worst mouth feed reached the 70 ps limit exactly.
export CVA_CLOCK_FEED_REACH = 40

# Hold margin
# Releases 2.0 to 2.0.2 left the SoC 4.3 ps of hold at FF at the ports, and hold
# inside an SoC reads 4 to 6 ps worse than alone.
export HOLD_SLACK_MARGIN = 10

# Threshold step toward 40 ps of setup slack at SS after the tree
export CVA_VT_MARGIN = 40

# Hold buffers on the early branches, after global routing
export CVA_HOLD_BRANCH_SLACK = 60
export POST_GLOBAL_ROUTE_TCL = $(CVA_FLOW_DIR)/grade_route_done.tcl
