# Release 3.0: settings of the clock tree and the stages after it

# Clock tree
# The tree is built of SLVT buffers, which take the insertion delay down and with it
# the share of the period that the OCV and aging derates take on every path between
# the launch and capture branches. The stage's own mouth, gate and feed buffers
# follow. The skew bound is tightened from 60 ps to 40 ps toward the grade's 60 ps
# register spread over both clocks.
export CVA_CLOCK_VT = SL
export CTS_ARGS = -max_skew 40 -apply_ndr none \
    -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} \
    -root_buf BUFx24_ASAP7_75t_SL
# The cfg_clk delay chain is set against the faster core_clk tree. With two stages
# the cfg_clk registers came 28.3 ps before the core_clk mean at SS and 0.2 ps at FF
# on placement parasitics; one BUFx2 stage adds about 20 ps at SS and 11 ps at FF.
export CVA_CFG_CLOCK_DELAY_STAGES = 3
