# Release 1.1 functional ECO layout

ECO_SRC ?= build/eco/src
ECO_BASE_DIR ?= $(FLOW_DIR)
ECO_DIR ?= build/eco/flow

ECO_BASE_RESULTS = $(ECO_BASE_DIR)/results/asap7/cva/base
ECO_BASE_REPORTS = $(ECO_BASE_DIR)/reports/asap7/cva/base
ECO_RESULTS = $(ECO_DIR)/results/asap7/cva/base
ECO_REPORTS = $(ECO_DIR)/reports/asap7/cva/base
ECO_LOGS = $(ECO_DIR)/logs
ECO_DIGESTS = $(ECO_DIR)/digests
ECO_DONE = $(ECO_DIR)/done

# The patched copy's own file list, read once the copy exists
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_SRC)/design.json 2>/dev/null))

# The router run with the ECO folder as its work area
ECO_LAYOUT = $(LAYOUT) WORK_HOME=$(abspath $(ECO_DIR))

ECO_LAYOUT_INPUTS = scripts/eco_cones.py flow/eco_layout.tcl flow/config.mk flow/route_start.tcl flow/trunk_sinks.tcl \
    flow/write_def.tcl flow/write_netlist.tcl tools/flow.mk tools/route_rules.tcl tools/eco_compare.tcl
ECO_REPORT_INPUTS = scripts/eco_changes.py flow/eco_placed_def.tcl

.PHONY: eco-layout eco-synth eco-edit
eco-layout: $(ECO_DONE)/gds
eco-synth: $(ECO_DONE)/synth
eco-edit: $(ECO_DONE)/layout

# Stage digests
$(ECO_DIGESTS)/synth: RTL_FILES = $(ECO_RTL_FILES)
$(ECO_DIGESTS)/synth: $(ECO_SRC)/.applied FORCE
	$(call digest,$(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl tools/flow.mk,$(RTL_FILES))
$(ECO_DIGESTS)/layout: $(ECO_DIGESTS)/synth FORCE | $(ECO_BASE_DIR)/done/gds
	$(call digest,$< $(ECO_BASE_DIR)/digests/gds $(ECO_LAYOUT_INPUTS),$(abspath $(ECO_BASE_DIR)))
$(ECO_DIGESTS)/gds: $(ECO_DIGESTS)/layout FORCE
	$(call digest,$< $(FINISH_INPUTS) $(ECO_REPORT_INPUTS))

# synthesis of the patched copy, with the release's synthesis script and constraints
$(ECO_DONE)/synth: RTL_FILES = $(ECO_RTL_FILES)
$(ECO_DONE)/synth: $(ECO_DIGESTS)/synth
	@mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS) $(ECO_DONE)
	$(call synthesize,$(ECO_RESULTS)/1_synth.v,$(ECO_REPORTS))
	touch $@

# edit of the routed database: cone comparison, new cones, sweep, placement, scan,
# clock and incremental routing
ECO_COMPARE ?= tclsh tools/eco_compare.tcl
ECO_LEFS = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(foreach macro,$(SYNTH_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

$(ECO_DONE)/layout: $(ECO_DIGESTS)/layout | $(ECO_DONE)/synth
	@if [ "$(abspath $(ECO_BASE_DIR))" = "$(abspath $(ECO_DIR))" ]; then \
	    echo "eco-layout: the ECO folder $(ECO_DIR) is its own base"; exit 1; fi
	@mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	@echo "eco-layout: starting from the routed database in $(ECO_BASE_DIR)"
	cp $(ECO_BASE_RESULTS)/5_route.odb $(ECO_RESULTS)/eco_start.odb
	cp $(ECO_BASE_RESULTS)/5_route.sdc $(ECO_RESULTS)/eco_start.sdc
	cp $(ECO_BASE_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(ECO_BASE_RESULTS)/2_floorplan.def $(ECO_RESULTS)/2_floorplan.def
	cp $(ECO_BASE_REPORTS)/scan_chains.txt $(ECO_REPORTS)/scan_chains.txt
	CVA_ODB=$(abspath $(ECO_RESULTS)/eco_start.odb) CVA_NETLIST=$(abspath $(ECO_RESULTS)/eco_start.v) \
	    $(LAYOUT_SHELL) flow/write_netlist.tcl > $(ECO_LOGS)/eco_start_netlist.log 2>&1
	$(ECO_COMPARE) $(ECO_BASE_RESULTS)/1_synth.v $(ECO_RESULTS)/1_synth.v $(ECO_DIR)/compare \
	    $(ECO_REPORTS)/eco_changed.txt $(THREADS) $(EQUIV_LIBS) > $(ECO_LOGS)/eco_compare.log 2>&1 \
	    || { tail -20 $(ECO_LOGS)/eco_compare.log; exit 1; }
	grep '^eco_compare:' $(ECO_LOGS)/eco_compare.log
	python3 scripts/eco_cones.py build --base $(ECO_BASE_RESULTS)/1_synth.v --patched $(ECO_RESULTS)/1_synth.v \
	    --layout $(ECO_RESULTS)/eco_start.v --changed $(ECO_REPORTS)/eco_changed.txt --lef $(ECO_LEFS) \
	    --patch $(ECO_RESULTS)/eco_patch.txt --report $(ECO_REPORTS)/eco_cones.txt
	CVA_ECO_PATCH=$(abspath $(ECO_RESULTS)/eco_patch.txt) CVA_ECO_CHAINS=$(abspath $(ECO_REPORTS)/scan_chains.txt) \
	    $(ECO_LAYOUT) run RUN_SCRIPT=$(abspath flow/eco_layout.tcl) RUN_LOG_NAME_STEM=5_5_eco_layout \
	    > $(ECO_LOGS)/eco_layout.log 2>&1 || { tail -20 $(ECO_LOGS)/eco_layout.log; exit 1; }
	grep '^eco_layout:' $(ECO_LOGS)/eco_layout.log
	CVA_ODB=$(abspath $(ECO_RESULTS)/5_route.odb) CVA_DEF=$(abspath $(ECO_RESULTS)/5_route.def) \
	    $(LAYOUT_SHELL) flow/write_def.tcl > $(ECO_LOGS)/5_route_def.log 2>&1
	touch $@

# fill, final report with extraction, the merged GDS, a placed view without fill and
# wires for the floorplan check, and the change report
$(ECO_DONE)/gds: $(ECO_DIGESTS)/gds | $(ECO_DONE)/layout
	$(ECO_LAYOUT) do-finish > $(ECO_LOGS)/eco_finish.log 2>&1 || { tail -20 $(ECO_LOGS)/eco_finish.log; exit 1; }
	$(ECO_LAYOUT) do-gds > $(ECO_LOGS)/eco_gds.log 2>&1 || { tail -20 $(ECO_LOGS)/eco_gds.log; exit 1; }
	CVA_ODB=$(abspath $(ECO_RESULTS)/6_final.odb) CVA_DEF=$(abspath $(ECO_RESULTS)/6_final.def) \
	    $(LAYOUT_SHELL) flow/write_def.tcl > $(ECO_LOGS)/6_final_def.log 2>&1
	CVA_ODB=$(abspath $(ECO_RESULTS)/6_final.odb) CVA_DEF=$(abspath $(ECO_RESULTS)/3_place.def) \
	    $(LAYOUT_SHELL) flow/eco_placed_def.tcl > $(ECO_LOGS)/3_place_def.log 2>&1
	python3 scripts/eco_changes.py --base $(ECO_BASE_RESULTS)/6_final.def --eco $(ECO_RESULTS)/6_final.def \
	    --report $(ECO_REPORTS)/eco_changes.txt
	touch $@
