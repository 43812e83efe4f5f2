# Oropendola-CVA

FLOW_DIR ?= build/flow
THREADS ?= 8

# The constraints folder of the grade being built: the mission's, or a speed
# grade's that sets its periods and reads the mission's files
CONSTRAINTS_DIR ?= constraints

# RTL sources as design.json lists them
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := $(wildcard rtl/*.sv)
endif

include tools/flow.mk
include tools/eco_map.mk
-include tb/bench.mk
-include tb/proof.mk
-include tools/sim.mk

RESULTS = $(FLOW_DIR)/results/asap7/cva/base
REPORTS = $(FLOW_DIR)/reports/asap7/cva/base
DIGESTS = $(FLOW_DIR)/digests
DONE = $(FLOW_DIR)/done

# The flow times functional mode; the shift constraints do not change the layout.
CONSTRAINTS = $(filter-out %/cva_shift.sdc,$(wildcard constraints/*.sdc constraints/*.tcl) \
    $(if $(filter-out constraints,$(CONSTRAINTS_DIR)),$(wildcard $(CONSTRAINTS_DIR)/*.sdc $(CONSTRAINTS_DIR)/*.tcl)))
FLOORPLAN_INPUTS = flow/config.mk flow/stage_setup.tcl flow/core_size.tcl flow/scan_swap.tcl flow/pins.tcl flow/macros.tcl \
    flow/taps.tcl flow/pdn.tcl flow/write_def.tcl tools/flow.mk
CTS_INPUTS = flow/config.mk flow/cts_start.tcl flow/cts_done.tcl flow/trunk_sinks.tcl flow/write_def.tcl tools/flow.mk
ECO_INPUTS = flow/config.mk flow/eco.tcl flow/route_start.tcl flow/trunk_sinks.tcl flow/write_def.tcl tools/flow.mk tools/eco_repair.tcl tools/route_rules.tcl
FINISH_INPUTS = flow/config.mk flow/final_start.tcl flow/write_def.tcl tools/flow.mk
ROUTE_INPUTS = flow/config.mk flow/route_start.tcl flow/trunk_sinks.tcl flow/write_def.tcl tools/flow.mk tools/route_rules.tcl
# A grade's own hooks after placement; empty for the mission's layouts
LAYOUT_STAGE_INPUTS ?=
PLACE_INPUTS = flow/config.mk flow/resize_done.tcl flow/global_place_done.tcl flow/scan_stitch.tcl flow/place_report.tcl flow/write_def.tcl tools/flow.mk

.PHONY: synth floorplan place cts route eco gds clock-report pictures ci-flow ci-checks check-floorplan check-floorplan-bad FORCE
synth: $(DONE)/synth
floorplan: $(DONE)/floorplan
place: $(DONE)/place
cts: $(DONE)/cts
route: $(DONE)/route
eco: $(DONE)/eco
gds: $(DONE)/gds

# Stage digests
# Each stage reruns when the content of its inputs changes, not their dates: a digest
# file is rewritten only when its text differs, and each stage's digest holds the one before.
define digest
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "digest: $(notdir $@) changed"; fi
endef

# The ECOs' results folders have stage rules of their own (eco/layout.mk and
# rel201/rel201.mk), which the own checks of those folders must not meet twice
ECO_DIR ?= build/eco/flow
REL201_DIR ?= build/rel201/flow
ifneq ($(filter $(abspath $(FLOW_DIR)),$(abspath $(ECO_DIR)) $(abspath $(REL201_DIR))),$(abspath $(FLOW_DIR)))

$(DIGESTS)/synth: FORCE
	$(call digest,$(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl tools/flow.mk,$(RTL_FILES))
$(DIGESTS)/floorplan: $(DIGESTS)/synth FORCE
	$(call digest,$< $(FLOORPLAN_INPUTS) $(LAYOUT_SETTINGS))
$(DIGESTS)/place: $(DIGESTS)/floorplan FORCE
	$(call digest,$< $(PLACE_INPUTS) $(LAYOUT_INPUTS))
$(DIGESTS)/cts: $(DIGESTS)/place FORCE
	$(call digest,$< $(CTS_INPUTS) $(LAYOUT_STAGE_INPUTS))
$(DIGESTS)/route: $(DIGESTS)/cts FORCE
	$(call digest,$< $(ROUTE_INPUTS) $(LAYOUT_STAGE_INPUTS))
$(DIGESTS)/eco: $(DIGESTS)/route FORCE
	$(call digest,$< $(ECO_INPUTS) $(LAYOUT_STAGE_INPUTS))
$(DIGESTS)/gds: $(DIGESTS)/eco FORCE
	$(call digest,$< $(FINISH_INPUTS))

# Write a stage's DEF beside its database
define stage_def
	CVA_ODB=$(abspath $(RESULTS)/$(1).odb) CVA_DEF=$(abspath $(RESULTS)/$(1).def) \
	    $(LAYOUT_SHELL) flow/write_def.tcl > $(FLOW_DIR)/logs/$(1)_def.log 2>&1
endef

# synthesis
$(DONE)/synth: $(DIGESTS)/synth
	@mkdir -p $(RESULTS) $(REPORTS) $(FLOW_DIR)/logs $(DONE)
	$(call synthesize,$(RESULTS)/1_2_yosys.v,$(REPORTS))
	cp $(RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.v
	echo "source $(abspath $(CONSTRAINTS_DIR)/cva_flow.sdc)" > $(RESULTS)/1_2_yosys.sdc
	$(LAYOUT) do-1_synth
	touch $@

# floorplan, macros, taps and power grid
$(DONE)/floorplan: $(DIGESTS)/floorplan | $(DONE)/synth
	$(LAYOUT) do-floorplan
	$(call stage_def,2_floorplan)
	touch $@

# global placement, scan stitching, repair and detailed placement
$(DONE)/place: $(DIGESTS)/place | $(DONE)/floorplan
	$(LAYOUT) do-place
	$(call stage_def,3_3_place_gp)
	$(call stage_def,3_place)
	cat $(REPORTS)/place_summary.txt
	touch $@

# clock tree, with the macros' clock pins hung on it by hand, and timing repair
$(DONE)/cts: $(DIGESTS)/cts | $(DONE)/place
	$(LAYOUT) do-cts
	$(call stage_def,4_cts)
	touch $@

# global routing with repair, detailed routing and fill cells
$(DONE)/route: $(DIGESTS)/route | $(DONE)/cts
	$(LAYOUT) do-route
	$(call stage_def,5_route)
	touch $@

# post-route repair of what is left on the extracted wires; the finish reads its
# database in place of the routed one
$(DONE)/eco: $(DIGESTS)/eco | $(DONE)/route
	$(LAYOUT) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco > $(FLOW_DIR)/logs/eco.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/logs/eco.log; exit 1; }
	grep '^eco:' $(FLOW_DIR)/logs/eco.log
	cp $(RESULTS)/5_4_eco.odb $(RESULTS)/5_route.odb
	$(call stage_def,5_4_eco)
	$(call stage_def,5_route)
	touch $@

# fill, final report with extraction, and the merged GDS
$(DONE)/gds: $(DIGESTS)/gds | $(DONE)/eco
	$(LAYOUT) do-finish
	$(LAYOUT) do-gds
	$(call stage_def,6_final)
	touch $@
endif

# CI: the flow through placement, the checks of both modes' constraints, macros and
# supplies on the placed design, and the floorplan and scan check
ci-flow: place ci-checks check-floorplan

ci-checks: $(DONE)/place
	$(LAYOUT) run RUN_SCRIPT=$(abspath flow/ci_checks.tcl) CVA_MODE=func CVA_CONSTRAINTS=$(abspath $(CONSTRAINTS_DIR)) RUN_LOG_NAME_STEM=ci_func
	$(LAYOUT) run RUN_SCRIPT=$(abspath flow/ci_checks.tcl) CVA_MODE=shift CVA_CONSTRAINTS=$(abspath $(CONSTRAINTS_DIR)) RUN_LOG_NAME_STEM=ci_shift

check-floorplan: $(DONE)/place
	python3 scripts/check_floorplan.py --placed $(RESULTS)/3_place.def --floorplan $(RESULTS)/2_floorplan.def \
	    $(addprefix --config ,$(FLOORPLAN_SETTINGS))

# Show the floorplan check failing on a bad layout: a turned bank and no channel keep-outs
check-floorplan-bad: $(DONE)/place
	sed -f tests/cases/floorplan_bad.sed $(RESULTS)/3_place.def > $(FLOW_DIR)/3_place_bad.def
	@if python3 scripts/check_floorplan.py --placed $(FLOW_DIR)/3_place_bad.def --floorplan $(RESULTS)/2_floorplan.def \
	    $(addprefix --config ,$(FLOORPLAN_SETTINGS)); then \
	    echo "check-floorplan-bad: the check passed a bad layout"; exit 1; \
	else \
	    echo "check-floorplan-bad: the check failed on the bad layout, as it must"; \
	fi

# Layout pictures for the documents, drawn by OpenROAD's viewer from the stage DEFs
PICTURE_EXE ?= openroad

# A routed layout's picture: $(1) final DEF, $(2) image, $(3) log
routed_picture = CVA_DEF=$(abspath $(1)) CVA_IMAGE=$(abspath $(2)) CVA_RESOLUTION=0.5 \
    QT_QPA_PLATFORM=offscreen $(PICTURE_EXE) -no_init -exit flow/picture.tcl > $(3) 2>&1
pictures: runs/pictures/cva_placed.png

runs/pictures/cva_placed.png: $(DONE)/place flow/picture.tcl
	@mkdir -p $(dir $@)
	CVA_DEF=$(abspath $(RESULTS)/3_place.def) CVA_IMAGE=$(abspath $@) CVA_RESOLUTION=0.3 \
	    QT_QPA_PLATFORM=offscreen $(PICTURE_EXE) -no_init -exit flow/picture.tcl > $(FLOW_DIR)/logs/picture.log 2>&1

# Placement by top-level unit, with the macros named
pictures: runs/pictures/cva_units.svg

runs/pictures/cva_units.svg: $(DONE)/place scripts/unit_picture.py
	@mkdir -p $(dir $@)
	python3 scripts/unit_picture.py --def $(RESULTS)/3_place.def --out $@ \
	    --title "cva placed, colored by unit (scripts/unit_picture.py on 3_place.def of commit $$(git rev-parse --short HEAD))"

# Clock latency, macro offsets and skew of the routed design, and the clock wire by
# layer with the trunk layer rule
clock-report: $(DONE)/route
	$(LAYOUT) run RUN_SCRIPT=$(abspath flow/clock_report.tcl) RUN_LOG_NAME_STEM=clock_report > $(FLOW_DIR)/logs/clock_report.log 2>&1
	cat $(REPORTS)/clock_report.txt
	python3 scripts/clock_wiring.py --def $(RESULTS)/5_route.def > $(REPORTS)/clock_wiring.txt; \
	    status=$$?; cat $(REPORTS)/clock_wiring.txt; exit $$status

# equivalence and the checks of every landing
include tools/equiv.mk
include ci.mk

# own checks of the routed design
-include checks.mk
include handoff.mk

# stand-alone constraints for the hand-off
-include sdc.mk

# release 1.1: the functional ECO on the routed database
-include eco/eco.mk
-include eco/bench.mk
-include eco/layout.mk
-include eco/release.mk

# release 2.0: the new base layout with spare cells
-include rel2/rel2.mk
-include rel2/checks.mk

# release 2.0.1: the metal-only ECO on release 2.0's routed database
-include rel201/rel201.mk
-include rel201/route.mk
-include rel201/bench.mk
-include rel201/checks.mk
-include rel201/rel202.mk
-include rel201/figures.mk
-include tools/stop_tready.mk

# release 3.0: the 900 MHz grade of release 2.0.1, a new base layout
-include rel3/rel3.mk

# release 4.0: the 32-lane derivative of release 2.0.1, a new base layout and outline
-include rel4/rel4.mk
-include rel4/survivors.mk
-include rel4/sequencer.mk
-include tools/synth_units.mk
-include scan_enable.mk

# releases 2.0.3 and 3.0.1: release 2.0.1's function repaired, at 800 MHz and 900 MHz
-include rel203/rel203.mk
-include rel203/bench.mk
-include rel203/survivors.mk
