# Layout settings for release 3.0, the 900 MHz grade of release 2.0.1

REL3_CONFIG_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
include $(REL3_CONFIG_DIR)../rel2/config.mk

# The grade's constraints: core_clk at 1.111 ns, cfg_clk at 2.222 ns
export CVA_FLOW_SDC = $(CVA_ROOT)/rel3/constraints/cva_flow.sdc

# Settings of the clock tree and later stages, kept apart so that a change there
# reruns the layout from the tree, not from the floorplan
include $(REL3_CONFIG_DIR)tree.mk
