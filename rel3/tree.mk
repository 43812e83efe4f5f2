# Release 3.0: settings of the clock tree and the stages after it

# Clock tree
# The tree is built of SLVT buffers, which take the insertion delay down and with it
# the share of the period that the OCV and aging derates take on every path between
# the launch and capture branches. The stage's own mouth, gate and feed buffers
# follow. The skew bound is tightened from 60 ps to 40 ps toward the grade's 60 ps
# register spread over both clocks. After the stage's own buffers, the drivers of
# the nets that its feed copies hang on are sized up (flow/grade_cts_done.tcl).
export CVA_CLOCK_VT = SL
export POST_CTS_TCL = $(CVA_FLOW_DIR)/grade_cts_done.tcl
export CTS_ARGS = -max_skew 40 -apply_ndr none \
    -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} \
    -root_buf BUFx24_ASAP7_75t_SL
# The cfg_clk delay chain is set against the faster core_clk tree. With two stages
# the cfg_clk registers came 28.3 ps before the core_clk mean at SS and 0.2 ps at FF
# on placement parasitics; one BUFx2 stage adds about 20 ps at SS and 11 ps at FF.
export CVA_CFG_CLOCK_DELAY_STAGES = 3

# Trunk spacing
# At release 2.0's 6 um, the router still joined two leaf buffers of one trunk net
# that stood 6.6 um and 6.75 um apart in a line (M4 and M5 over 3.9 um and 6.7 um):
# nine trunk segments away from pins in the first routed layout of the grade.
export CVA_CLOCK_TRUNK_SPACING = 9

# Mouth buffer feeds
# With the SLVT tree, the mouth buffers of the kv banks 0 and 2 came to 72 ps and
# 73 ps of input slew at SS on their feeds, against 70 ps, while the far feed copies
# start at 60 um: start them at 45 um.
export CVA_CLOCK_FEED_REACH = 45

# Threshold step
# Sizing and threshold swaps on the critical cones toward 40 ps of setup slack at
# SS on placement parasitics, after the tree and before the stage's last hold
# repair (flow/grade_cts_done.tcl). Faster cells also shorten hold paths, which the
# hold repairs of this stage and of global routing then see.
export CVA_VT_MARGIN = 40

# Hold buffers on the early branches
# After global routing and its repair, a register under 60 ps of setup slack at SS
# whose D pin has a chain of hold buffers behind a merge gate gets the chain in
# front of the gate's other inputs instead (flow/hold_branches.tcl). At the tree
# stage no register qualified: the port paths' last buffers come from the hold
# repair on global routes.
export CVA_HOLD_BRANCH_SLACK = 60
export POST_GLOBAL_ROUTE_TCL = $(CVA_FLOW_DIR)/grade_route_done.tcl
