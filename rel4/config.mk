# Layout settings for release 4.0, the 32-lane derivative of release 2.0.1

REL4_CONFIG_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
include $(REL4_CONFIG_DIR)../flow/config.mk

# The mission's constraints, with the clock transition aim of the layout
export CVA_FLOW_SDC = $(CVA_ROOT)/rel4/constraints/cva_flow.sdc

# floorplan
# The outline is sized from this synthesis, spares included, to 52% at the floorplan
export PRE_FLOORPLAN_TCL = $(CVA_FLOW_DIR)/outline.tcl

# spare cells, placed after global placement by release 2.0's plan
export POST_GLOBAL_PLACE_TCL = $(CVA_FLOW_DIR)/global_place_spares.tcl
export CVA_SPARE_MIX = SDFHx1_ASAP7_75t_R:2 NAND2x1_ASAP7_75t_R:4 NOR2x1_ASAP7_75t_R:4 INVx1_ASAP7_75t_R:4 AOI22x1_ASAP7_75t_R:2 OAI22x1_ASAP7_75t_R:1 AOI21x1_ASAP7_75t_R:1 OAI21x1_ASAP7_75t_R:2 AO22x1_ASAP7_75t_R:2 XOR2x2_ASAP7_75t_R:1 BUFx12f_ASAP7_75t_R:1 BUFx2_ASAP7_75t_R:2
export CVA_SPARE_TIE = TIELOx1_ASAP7_75t_R
export CVA_SPARE_COVER = 30
export CVA_SPARE_PITCH = 23
export CVA_SPARE_WINDOW = 3.5

export CVA_CFG_DELAY_ABUT = 1

# The floorplan check's channels and bank order
export CVA_CHANNEL_COUNT = 6
export CVA_BANK_ORDER = kbank0 kbank2 vbank0 vbank2 kbank1 kbank3 vbank1 vbank3

# Settings of the clock tree and later stages, kept apart so that a change there
# reruns the layout from the tree, not from the floorplan
include $(REL4_CONFIG_DIR)tree.mk
