# Layout settings for cva

export CVA_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export CVA_ROOT := $(abspath $(CVA_FLOW_DIR)/..)

# design
export DESIGN_NAME = cva
export DESIGN_NICKNAME = cva
export PLATFORM = asap7
# The layout constraints of the grade being built; the hooks read them again by this
# name, since the flow unsets SDC_FILE after synthesis
export CVA_FLOW_SDC = $(CVA_ROOT)/$(or $(CONSTRAINTS_DIR),constraints)/cva_flow.sdc
export SDC_FILE = $(CVA_FLOW_SDC)
export LAYER_PARASITICS_FILE = $(CVA_FLOW_DIR)/stage_setup.tcl

# libraries
# The flops and clock buffers come from the first threshold named.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export CVA_MACROS = fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_128x64 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(CVA_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(CVA_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# floorplan
export PRE_FLOORPLAN_TCL = $(CVA_FLOW_DIR)/core_size.tcl
export POST_FLOORPLAN_TCL = $(CVA_FLOW_DIR)/scan_swap.tcl
export IO_CONSTRAINTS = $(CVA_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(CVA_FLOW_DIR)/macros.tcl
export TAPCELL_TCL = $(CVA_FLOW_DIR)/taps.tcl
export PDN_TCL = $(CVA_FLOW_DIR)/pdn.tcl
export CVA_UTILIZATION = 0.52
export CVA_CORE_MARGIN = 2.16
export CVA_CHANNEL = 12.0
export MACRO_ROWS_HALO_X = 0.5
export MACRO_ROWS_HALO_Y = 0.54

# placement
# Keep a tenth of each slew and load limit in hand: sign-off's extraction read one
# hold buffer's slew at 150.4 ps where the flow's repair saw it within 150 ps.
export SLEW_MARGIN = 10
export CAP_MARGIN = 10
export POST_GLOBAL_PLACE_TCL = $(CVA_FLOW_DIR)/global_place_done.tcl
export POST_RESIZE_TCL = $(CVA_FLOW_DIR)/resize_done.tcl
export POST_DETAIL_PLACE_TCL = $(CVA_FLOW_DIR)/place_report.tcl
export CVA_SCAN_CHAINS = 16
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# clock tree
# The tree builder bounds skew below the 80 ps target, leaving room for routing.
# Timing repair runs in the hook after the constraints are read again.
export PRE_CTS_TCL = $(CVA_FLOW_DIR)/cts_start.tcl
export POST_CTS_TCL = $(CVA_FLOW_DIR)/cts_done.tcl
export CTS_ARGS = -max_skew 60 -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1
export CVA_CFG_CLOCK_DELAY_STAGES = 6
# Mouth buffers farther than this from their feed's driver, in um, get a copy of
# the driver beside them, and gate buffers farther than the second a repeater.
export CVA_CLOCK_FEED_REACH = 60
export CVA_CLOCK_REPEAT_REACH = 100
export HOLD_SLACK_MARGIN = 5

# routing
export PRE_GLOBAL_ROUTE_TCL = $(CVA_FLOW_DIR)/route_start.tcl

# final report and GDS
export PRE_FINAL_REPORT_TCL = $(CVA_FLOW_DIR)/final_start.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M6

# reports
export SKIP_REPORT_METRICS = 1

# Cells that layout must not use. The platform sets this list itself, so it is
# overridden here: flops without a scan twin join its list.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*
