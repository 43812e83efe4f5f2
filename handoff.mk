# Hand-off views

HANDOFF_DIR = build/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
include tools/views.mk

# The views are written from the layout that the flow builds. To write them from a
# kept results folder without running the layout, give RESULTS that folder and set
# HANDOFF_LAYOUT empty.
HANDOFF_LAYOUT = $(DONE)/gds

VIEW_VTS = LVT RVT SLVT
view_libs = $(foreach vt,$(VIEW_VTS),$(foreach kind,AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(kind))) \
    $(foreach macro,$(SYNTH_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
view_role = $(if $(filter SS,$(1)),slow,fast)

# The platform's extraction rules hold one model, which serves every corner.
SPEF_CORNERS = SS TT FF
SPEF_MODELS = SS 0 TT 0 FF 0
VIEW_CORNERS = SS FF
PHYSICAL_CELLS = ^(TAPCELL|FILLER|DECAP)

HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/,cva.gds cva.v cva_physical.v cva.lef \
    $(foreach corner,$(VIEW_CORNERS),cva_$(corner).lib) $(foreach corner,$(SPEF_CORNERS),cva_$(corner).spef) clock_wiring.txt)

# The stand-alone constraints of both modes come from their own rules where present.
HANDOFF_SDC = $(if $(wildcard sdc.mk),handoff-sdc)

.PHONY: handoff check-lef-pins check-lef-pins-bad check-views check-views-bad spef-totals
handoff: $(HANDOFF_LAYOUT) $(HANDOFF_VIEWS) $(HANDOFF_SDC) check-lef-pins
	@$(if $(HANDOFF_SDC),,echo "handoff: no stand-alone constraints, because sdc.mk is missing")
	@ls $(HANDOFF_DIR)

# GDS
$(HANDOFF_DIR)/cva.gds: $(HANDOFF_LAYOUT) $(RESULTS)/6_final.gds
	@mkdir -p $(@D)
	@echo "handoff: merged GDS"
	cp $(RESULTS)/6_final.gds $@

# Abstract and netlists
$(HANDOFF_WORK)/cva_written.lef $(HANDOFF_DIR)/cva.v $(HANDOFF_DIR)/cva_physical.v &: $(HANDOFF_LAYOUT) \
    $(RESULTS)/6_final.odb flow/write_abstract.tcl
	@mkdir -p $(HANDOFF_WORK)
	@echo "handoff: abstract and netlists"
	CVA_ODB=$(abspath $(RESULTS)/6_final.odb) CVA_LEF=$(abspath $(HANDOFF_WORK)/cva_written.lef) \
	    CVA_NETLIST=$(abspath $(HANDOFF_DIR)/cva.v) CVA_PHYSICAL_NETLIST=$(abspath $(HANDOFF_DIR)/cva_physical.v) \
	    CVA_PHYSICAL_CELLS='$(PHYSICAL_CELLS)' \
	    $(LAYOUT_SHELL) flow/write_abstract.tcl > $(HANDOFF_WORK)/abstract.log 2>&1 \
	    || { tail -5 $(HANDOFF_WORK)/abstract.log; exit 1; }
	@grep '^write_abstract:' $(HANDOFF_WORK)/abstract.log

# The written abstract blocks every layer in use over the whole die, the pins and the
# M9 supply pins included. Block M1 to M7 only, with a window at each edge pin.
$(HANDOFF_DIR)/cva.lef: $(HANDOFF_WORK)/cva_written.lef scripts/abstract_obstructions.py
	python3 scripts/abstract_obstructions.py --lef $< --out $@

# Parasitics
$(foreach corner,$(SPEF_CORNERS),$(HANDOFF_DIR)/cva_$(corner).spef) &: $(HANDOFF_LAYOUT) $(RESULTS)/6_final.odb \
    flow/write_spef.tcl
	@mkdir -p $(HANDOFF_WORK)
	@echo "handoff: parasitics at $(SPEF_CORNERS)"
	CVA_ODB=$(abspath $(RESULTS)/6_final.odb) CVA_SPEF_DIR=$(abspath $(HANDOFF_DIR)) CVA_SPEF_MODELS='$(SPEF_MODELS)' \
	    CVA_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	    $(LAYOUT_SHELL) flow/write_spef.tcl > $(HANDOFF_WORK)/spef.log 2>&1 || { tail -5 $(HANDOFF_WORK)/spef.log; exit 1; }
	@grep '^write_spef:' $(HANDOFF_WORK)/spef.log

# Constraints of the timing views
# Drop every set_driving_cell from a copy of the functional constraints, because the
# timing model would count the clock port's driving cell into every arc.
# The copy keeps the folders' layout, so that a grade's files find the mission's.
VIEW_SDC_ROOT = $(HANDOFF_WORK)/sdc_root
VIEW_SDC_DIR = $(VIEW_SDC_ROOT)/$(CONSTRAINTS_DIR)
VIEW_SDC_SOURCES = $(sort $(wildcard constraints/*.sdc constraints/*.tcl $(CONSTRAINTS_DIR)/*.sdc $(CONSTRAINTS_DIR)/*.tcl))
$(VIEW_SDC_DIR)/cva_func.sdc: $(VIEW_SDC_SOURCES)
	@rm -rf $(VIEW_SDC_ROOT) && mkdir -p $(VIEW_SDC_ROOT)
	for file in $^; do mkdir -p $(VIEW_SDC_ROOT)/$$(dirname $$file); \
	    grep -v '^[[:space:]]*set_driving_cell' $$file > $(VIEW_SDC_ROOT)/$$file; done
	@if grep -rn 'set_driving_cell' $(VIEW_SDC_ROOT); then echo "handoff: a driving cell is left in the view constraints"; exit 1; fi

# Timing views
# Write each corner's view in a session of its own: with both corners loaded the fast
# view takes the slow clock-to-output delays and hides hold at the level above.
$(HANDOFF_DIR)/cva_%.lib: $(HANDOFF_LAYOUT) $(RESULTS)/6_final.odb $(HANDOFF_DIR)/cva_%.spef $(VIEW_SDC_DIR)/cva_func.sdc \
    flow/write_views.tcl tools/views.mk tools/view_derates.py
	@echo "handoff: timing view $*"
	CVA_ODB=$(abspath $(RESULTS)/6_final.odb) CVA_SPEF=$(abspath $(HANDOFF_DIR)/cva_$*.spef) \
	    CVA_SDC=$(abspath $(VIEW_SDC_DIR)/cva_func.sdc) CVA_VIEW_LIBS="$(call view_libs,$*)" \
	    CVA_VIEW_ROLE=$(call view_role,$*) CVA_VIEW_CORNER=$* CVA_VIEW_LIB=$(abspath $(HANDOFF_WORK)/cva_$*_written.lib) \
	    CVA_VIEW_SHARES=$(abspath $(HANDOFF_WORK)/derate_shares_$*.txt) \
	    $(LAYOUT_SHELL) flow/write_views.tcl > $(HANDOFF_WORK)/view_$*.log 2>&1 || { tail -5 $(HANDOFF_WORK)/view_$*.log; exit 1; }
	@grep '^write_views:' $(HANDOFF_WORK)/view_$*.log
	$(VIEW_ARCS) --lib $(HANDOFF_WORK)/cva_$*_written.lib --shares $(HANDOFF_WORK)/derate_shares_$*.txt --out $@

# Clock wire by layer
# The report goes with the views, and own-checks holds its verdict.
$(HANDOFF_DIR)/clock_wiring.txt: $(HANDOFF_LAYOUT) $(RESULTS)/5_route.def scripts/clock_wiring.py
	@mkdir -p $(@D)
	@python3 scripts/clock_wiring.py --def $(RESULTS)/5_route.def > $@; \
	    echo "handoff: clock wiring report written, its check exits $$? ($$(tail -1 $@))"

# Abstract pins against the routed DEF
check-lef-pins: $(HANDOFF_DIR)/cva.lef
	python3 scripts/check_lef_pins.py --lef $< --def $(RESULTS)/6_final.def

# Show the pin check failing on an abstract with one pin moved 100 um along the edge
check-lef-pins-bad: $(HANDOFF_DIR)/cva.lef tests/cases/lef_pin_moved.sed
	sed -f tests/cases/lef_pin_moved.sed $< > $(HANDOFF_WORK)/cva_moved.lef
	@if cmp -s $< $(HANDOFF_WORK)/cva_moved.lef; then echo "check-lef-pins-bad: the change matched nothing in the LEF"; exit 1; fi
	@if python3 scripts/check_lef_pins.py --lef $(HANDOFF_WORK)/cva_moved.lef --def $(RESULTS)/6_final.def; then \
	    echo "check-lef-pins-bad: the check passed a moved pin"; exit 1; \
	else \
	    echo "check-lef-pins-bad: the check failed on the moved pin, as it must"; \
	fi

# Picture of the routed layout for the README
pictures: runs/pictures/cva_routed.png

runs/pictures/cva_routed.png: $(DONE)/gds flow/picture.tcl
	@mkdir -p $(dir $@)
	$(call routed_picture,$(RESULTS)/6_final.def,$@,$(FLOW_DIR)/logs/picture_routed.log)

# Views against flat timing
# Time every port with a budget at each view corner twice: flat, on the routed
# netlist with its parasitics, and at a top of the abstract and the timing view.
COMPARE_DIR = $(HANDOFF_WORK)/compare
VIEW_TOLERANCE_PS = 6
VIEW_PESSIMISM_PS = 6

# Flat timing is taken twice: as signed off, and raw, without the credit for the
# clock path that an output register shares with the budgets' reference register.
# The top cannot give that credit, so the views are held to the raw figures.
define flat_timing
	@mkdir -p $(COMPARE_DIR)
	CVA_COMPARE_SIDE=$(2) CVA_COMPARE_DIR=$(abspath $(COMPARE_DIR)) CVA_VIEW_CORNER=$(1) CVA_VIEW_ROLE=$(call view_role,$(1)) \
	    CVA_VIEW_LIBS="$(call view_libs,$(1))" CVA_ODB=$(abspath $(RESULTS)/6_final.odb) \
	    CVA_SPEF=$(abspath $(HANDOFF_DIR)/cva_$(1).spef) CVA_SDC=$(abspath $(CONSTRAINTS_DIR)/cva_func.sdc) \
	    $(LAYOUT_SHELL) flow/compare_views.tcl > $(COMPARE_DIR)/$(2)_$(1).log 2>&1 || { tail -5 $(COMPARE_DIR)/$(2)_$(1).log; exit 1; }
	@grep '^compare_views:' $(COMPARE_DIR)/$(2)_$(1).log
endef

$(COMPARE_DIR)/flat_%.txt: $(HANDOFF_DIR)/cva_%.spef $(RESULTS)/6_final.odb flow/compare_views.tcl $(VIEW_SDC_SOURCES)
	$(call flat_timing,$*,flat)

$(COMPARE_DIR)/flat_raw_%.txt: $(HANDOFF_DIR)/cva_%.spef $(RESULTS)/6_final.odb flow/compare_views.tcl $(VIEW_SDC_SOURCES)
	$(call flat_timing,$*,flat_raw)

# Time the top from given views: $(1) corner, $(2) Liberty, $(3) result name
define top_timing
	@mkdir -p $(COMPARE_DIR)
	CVA_COMPARE_SIDE=$(3) CVA_COMPARE_DIR=$(abspath $(COMPARE_DIR)) CVA_VIEW_CORNER=$(1) CVA_VIEW_LIBS="$(call view_libs,$(1))" \
	    CVA_TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef CVA_LEF=$(abspath $(HANDOFF_DIR)/cva.lef) \
	    CVA_VIEW_LIB=$(abspath $(2)) CVA_TOP_SDC=$(abspath flow/views_top.sdc) CVA_ROOT=$(abspath .) \
	    $(if $(wildcard $(CONSTRAINTS_DIR)/cva_periods.tcl),CVA_PERIODS=$(abspath $(CONSTRAINTS_DIR)/cva_periods.tcl)) \
	    $(LAYOUT_SHELL) flow/compare_views.tcl > $(COMPARE_DIR)/$(3)_$(1).log 2>&1 || { tail -5 $(COMPARE_DIR)/$(3)_$(1).log; exit 1; }
	@grep '^compare_views:' $(COMPARE_DIR)/$(3)_$(1).log
endef

$(COMPARE_DIR)/top_%.txt: $(HANDOFF_DIR)/cva_%.lib $(HANDOFF_DIR)/cva.lef flow/compare_views.tcl flow/views_top.sdc \
    $(VIEW_SDC_SOURCES)
	$(call top_timing,$*,$<,top)

VIEW_COMPARE = python3 scripts/compare_views.py --tolerance-ps $(VIEW_TOLERANCE_PS) --pessimism-ps $(VIEW_PESSIMISM_PS)

check-views: $(foreach corner,$(VIEW_CORNERS),$(COMPARE_DIR)/flat_$(corner).txt $(COMPARE_DIR)/flat_raw_$(corner).txt \
    $(COMPARE_DIR)/top_$(corner).txt)
	@echo "check-views: the views against signed-off flat timing, for the record"
	$(VIEW_COMPARE) --report-only $(foreach corner,$(VIEW_CORNERS),--corner $(corner) $(COMPARE_DIR)/flat_$(corner).txt $(COMPARE_DIR)/top_$(corner).txt)
	@echo "check-views: the views against raw flat timing"
	$(VIEW_COMPARE) $(foreach corner,$(VIEW_CORNERS),--corner $(corner) $(COMPARE_DIR)/flat_raw_$(corner).txt $(COMPARE_DIR)/top_$(corner).txt)

# Show the comparison failing on a slow view that gives core_clk no late arrival
check-views-bad: $(COMPARE_DIR)/flat_raw_SS.txt $(HANDOFF_DIR)/cva_SS.lib tests/cases/view_arrival_wrong.sed
	@mkdir -p $(COMPARE_DIR)
	sed -f tests/cases/view_arrival_wrong.sed $(HANDOFF_DIR)/cva_SS.lib > $(COMPARE_DIR)/cva_SS_wrong.lib
	@if cmp -s $(HANDOFF_DIR)/cva_SS.lib $(COMPARE_DIR)/cva_SS_wrong.lib; then \
	    echo "check-views-bad: the change matched nothing in the view"; exit 1; fi
	$(call top_timing,SS,$(COMPARE_DIR)/cva_SS_wrong.lib,wrong)
	@if $(VIEW_COMPARE) --corner SS $(COMPARE_DIR)/flat_raw_SS.txt $(COMPARE_DIR)/wrong_SS.txt; then \
	    echo "check-views-bad: the comparison passed the wrong view"; exit 1; \
	else \
	    echo "check-views-bad: the comparison failed on the wrong view, as it must"; \
	fi

# Hand-off parasitics, and those that the stand-alone constraints are resolved on,
# against sign-off's extraction of the same routed layout: total resistance and
# capacitance of the clock nets and of the other nets. SPEF_REFERENCE_DIR names the
# sign-off run's folder, whose record must name this DEF.
# Correct extractions of one layout differ by up to 2.5% in resistance and 11.6% in
# capacitance: the router's against sign-off's, on the hand-offs of releases 1.0.1
# to 3.0, the clock nets furthest (sign-off keeps couplings that the router
# grounds). The tolerances are twice the resistance spread and half again the
# capacitance spread. A database without the platform's resistance gave +28.8% on
# the signal nets and +35.9% on the clock nets of release 2.0.1.
SPEF_REFERENCE_DIR ?=
SPEF_CHECKED = $(foreach corner,$(SPEF_CORNERS),$(corner)=$(HANDOFF_DIR)/cva_$(corner).spef) SS=$(RESULTS)/6_final.spef
SPEF_RES_TOLERANCE_PCT = 5
SPEF_CAP_TOLERANCE_PCT = 18

.PHONY: check-spef
check-spef: $(foreach corner,$(SPEF_CORNERS),$(HANDOFF_DIR)/cva_$(corner).spef)
	@if [ -z "$(SPEF_REFERENCE_DIR)" ]; then echo "check-spef: FAIL: no SPEF_REFERENCE_DIR, the sign-off run of this layout"; exit 1; fi
	python3 scripts/check_spef.py --def $(RESULTS)/6_final.def --reference $(SPEF_REFERENCE_DIR) \
	    $(addprefix --spef ,$(SPEF_CHECKED)) --res-tolerance $(SPEF_RES_TOLERANCE_PCT) --cap-tolerance $(SPEF_CAP_TOLERANCE_PCT)

# Totals of the hand-off parasitics against another extraction of the same layout,
# such as a sign-off run's: SPEF_REFERENCE names its folder of CORNER.spef files
spef-totals: $(foreach corner,$(SPEF_CORNERS),$(HANDOFF_DIR)/cva_$(corner).spef)
	@if [ -z "$(SPEF_REFERENCE)" ]; then echo "spef-totals: give SPEF_REFERENCE a folder of SS.spef, TT.spef and FF.spef"; exit 1; fi
	$(foreach corner,$(SPEF_CORNERS),python3 scripts/spef_totals.py $(SPEF_REFERENCE)/$(corner).spef $(HANDOFF_DIR)/cva_$(corner).spef;)
