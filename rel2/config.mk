# Layout settings for release 2.0

include $(dir $(lastword $(MAKEFILE_LIST)))../flow/config.mk

# floorplan
# The outline is release 1.1's, which the SoC holds. The die is not sized again
# from this synthesis, so the pins stay where release 1.1 put them.
export PRE_FLOORPLAN_TCL =
export DIE_AREA = 0 0 311.472 156.600
export CORE_AREA = 2.160 2.160 309.312 154.440

# spare cells, placed after global placement
export POST_GLOBAL_PLACE_TCL = $(CVA_FLOW_DIR)/global_place_spares.tcl
export CVA_SPARE_MIX = SDFHx1_ASAP7_75t_R:2 NAND2x1_ASAP7_75t_R:4 NOR2x1_ASAP7_75t_R:4 INVx1_ASAP7_75t_R:4 AOI22x1_ASAP7_75t_R:2 OAI22x1_ASAP7_75t_R:1 AOI21x1_ASAP7_75t_R:1 OAI21x1_ASAP7_75t_R:2 AO22x1_ASAP7_75t_R:2 XOR2x2_ASAP7_75t_R:1 BUFx12f_ASAP7_75t_R:1 BUFx2_ASAP7_75t_R:2
export CVA_SPARE_TIE = TIELOx1_ASAP7_75t_R
export CVA_SPARE_COVER = 30
export CVA_SPARE_PITCH = 23
export CVA_SPARE_WINDOW = 3.5

# Clock trunks: the tree buffers on a trunk net at least 6 um apart, and the cfg_clk
# delay chain abutted in one row, 6 um from its loads, so that the router joins no
# two trunk pins below M6 beyond pin access
export CVA_CLOCK_TRUNK_SPACING = 6
export CVA_CFG_DELAY_ABUT = 1
