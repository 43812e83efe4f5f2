# Tools of the flow

export FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8

# Synthesis
SYNTH_EXE = /usr/local/bin/gatesyn
SYNTH_EFFORT ?= high
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
SYNTH_VTS = LVT RVT SLVT
SYNTH_MACROS = fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_128x64 fakeregfile_64x64
SYNTH_SLOW_LIBS = $(foreach vt,$(SYNTH_VTS),$(foreach kind,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(kind)))

# Run synthesis: $(1) netlist, $(2) reports folder
define synthesize
	@echo "synthesis: $(words $(RTL_FILES)) RTL files to $(1)"
	@CVA_RTL_FILES="$(abspath $(RTL_FILES))" \
	CVA_SYNTH_SDC=$(abspath $(or $(CONSTRAINTS_DIR),constraints)/cva_flow.sdc) \
	CVA_NETLIST=$(abspath $(1)) \
	CVA_SYNTH_REPORTS=$(abspath $(2)) \
	CVA_THREADS=$(THREADS) \
	CVA_SYNTH_EFFORT=$(SYNTH_EFFORT) \
	CVA_SLOW_LIBS="$(SYNTH_SLOW_LIBS)" \
	CVA_MACRO_LIBS="$(foreach macro,$(SYNTH_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)" \
	CVA_TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	CVA_CELL_LEFS="$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(foreach macro,$(SYNTH_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)" \
	$(SYNTH_EXE) $(abspath tools/synth.tcl) > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }
	@grep -E "FLOW-040|FLOW-042|SDC-002|OUT-0|SLVT share" $(2)/synth.log || true
endef

# Layout: the stock flow's stages, run by the router
export OPENROAD_EXE = /usr/local/bin/laypnr
LAYOUT_CONFIG ?= flow/config.mk
LAYOUT = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath $(LAYOUT_CONFIG)) WORK_HOME=$(abspath $(FLOW_DIR)) \
    NUM_CORES=$(THREADS) OPENROAD_EXE=$(OPENROAD_EXE) \
    CVA_ROUTER_RULES=$(abspath tools/route_rules.tcl) CVA_ECO_REPAIR=$(abspath tools/eco_repair.tcl)
LAYOUT_SHELL = $(OPENROAD_EXE) -no_init -threads $(THREADS) -exit

# Versions, for the run records
tool-versions:
	@$(SYNTH_EXE) --version | head -1
	@$(OPENROAD_EXE) -version 2>&1 | tail -1
