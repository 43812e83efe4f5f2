# Clock arrival and port tables of releases 2.0, 2.0.1 and 2.0.2

FIGURES_DIR = build/rel202/figures
FIGURES_WORK = $(FIGURES_DIR)/work
FIGURES_REL201_HANDOFF_DIR ?= $(REL202_DIR)/issued-handoff
FIGURES_REL202_HANDOFF_DIR ?= build/rel202/handoff

# Release 2.0.1's hand-off as issued, written again by the hand-off's own rules
# from the database without resistance (make rel202-issued-spef): a results folder
# of that database with release 2.0.1's DEF and netlist, and the issued parasitics
# as the ones that the stand-alone constraints are resolved on
FIGURES_ISSUED_FLOW = $(REL202_DIR)/issued-flow
FIGURES_ISSUED_RESULTS = $(FIGURES_ISSUED_FLOW)/results/asap7/cva/base

.PHONY: rel202-issued-handoff
rel202-issued-handoff: $(REL202_ISSUED_SPEFS)
	@mkdir -p $(FIGURES_ISSUED_RESULTS)
	ln -sf $(abspath $(REL202_ISSUED))/6_final.odb $(abspath $(REL201_RESULTS))/6_final.def \
	    $(abspath $(REL201_RESULTS))/6_final.v $(FIGURES_ISSUED_RESULTS)/
	ln -sf $(abspath $(REL202_ISSUED))/cva_SS.spef $(FIGURES_ISSUED_RESULTS)/6_final.spef
	@$(MAKE) --no-print-directory handoff-sdc check-views FLOW_DIR=$(FIGURES_ISSUED_FLOW) \
	    HANDOFF_DIR=$(FIGURES_REL201_HANDOFF_DIR) HANDOFF_LAYOUT=

# The releases in the arrival table and in the port table
FIGURES_RELEASES ?= 2.0 2.0.1 2.0.2
FIGURES_PORT_RELEASES ?= 2.0.1 2.0.2

# Database, parasitics folder and stand-alone SDC of each release
figures_database = $(if $(filter 2.0,$(1)),$(REL2_RESULTS),$(REL201_RESULTS))/6_final.odb
figures_spef_dir = $(if $(filter 2.0,$(1)),$(REL2_HANDOFF_DIR),$(if $(filter 2.0.1,$(1)),$(REL202_ISSUED),$(FIGURES_REL202_HANDOFF_DIR)))
figures_handoff = $(if $(filter 2.0,$(1)),$(REL2_HANDOFF_DIR),$(if $(filter 2.0.1,$(1)),$(FIGURES_REL201_HANDOFF_DIR),$(FIGURES_REL202_HANDOFF_DIR)))

# Inputs that other rules write are named by absolute path, so that make compares
# their dates and never starts the hand-off or layout rules that write them.
figures_input = $(abspath $(1))

# View constraints
# The copy without driving cells comes from the hand-off rule itself, in a
# hand-off folder of the figures' own, so that no release's hand-off is touched.
FIGURES_SDC = $(FIGURES_WORK)/sdc_root/$(CONSTRAINTS_DIR)/cva_func.sdc

$(FIGURES_WORK)/view_sdc.done: $(VIEW_SDC_SOURCES)
	@mkdir -p $(FIGURES_WORK)
	@$(MAKE) --no-print-directory $(FIGURES_SDC) HANDOFF_DIR=$(FIGURES_DIR)
	@touch $@

# Arrival sessions
# Each corner is timed in a session of its own, as the view writer times it.
$(FIGURES_DIR)/arrivals_%.txt: THREADS = 4

# Time one release at one corner: $(1) release, $(2) corner
define figures_session
$(FIGURES_DIR)/arrivals_$(1)_$(2).txt: $(FIGURES_WORK)/view_sdc.done flow/view_arrivals.tcl \
    $(call figures_input,$(call figures_database,$(1)) $(call figures_spef_dir,$(1))/cva_$(2).spef)
	@echo "figures: release $(1) at $(2) on $(call figures_spef_dir,$(1))/cva_$(2).spef"
	CVA_RELEASE=$(1) CVA_VIEW_CORNER=$(2) CVA_VIEW_ROLE=$(call view_role,$(2)) CVA_VIEW_LIBS="$(call view_libs,$(2))" \
	    CVA_ODB=$(abspath $(call figures_database,$(1))) CVA_SPEF=$(abspath $(call figures_spef_dir,$(1))/cva_$(2).spef) \
	    CVA_SDC=$(abspath $(FIGURES_SDC)) CVA_ARRIVALS=$(abspath $$@).part \
	    CVA_ARRIVAL_PINS=$(abspath $(FIGURES_DIR)/registers_$(1)_$(2).txt) \
	    $$(LAYOUT_SHELL) flow/view_arrivals.tcl > $(FIGURES_WORK)/arrivals_$(1)_$(2).log 2>&1 \
	    || { tail -5 $(FIGURES_WORK)/arrivals_$(1)_$(2).log; exit 1; }
	@grep '^view_arrivals:' $(FIGURES_WORK)/arrivals_$(1)_$(2).log
	@mv $$@.part $$@
endef
$(foreach release,2.0 2.0.1 2.0.2,$(foreach corner,SS FF,$(eval $(call figures_session,$(release),$(corner)))))

# Tables
FIGURES = python3 scripts/view_figures.py

# Rewrite the release lists only when they change, so that each table is made
# again for another list
FIGURES_LISTS = $(FIGURES_WORK)/releases.txt

$(FIGURES_LISTS): FORCE
	@mkdir -p $(@D)
	@echo "arrivals $(FIGURES_RELEASES), ports $(FIGURES_PORT_RELEASES)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
FIGURES_SESSIONS = $(foreach release,$(FIGURES_RELEASES),$(FIGURES_DIR)/arrivals_$(release)_SS.txt $(FIGURES_DIR)/arrivals_$(release)_FF.txt)
FIGURES_HEADERS = $(foreach release,$(FIGURES_RELEASES),$(call figures_handoff,$(release))/cva_func.sdc)

FIGURES_REROUTED = $(REL201_REPORTS)/eco_splice.txt

$(FIGURES_DIR)/arrivals.txt: $(FIGURES_SESSIONS) $(call figures_input,$(FIGURES_HEADERS) $(FIGURES_REROUTED)) \
    scripts/view_figures.py $(FIGURES_LISTS)
	$(FIGURES) arrivals $(foreach release,$(FIGURES_RELEASES),--release $(release) $(call figures_handoff,$(release))/cva_func.sdc \
	    $(FIGURES_DIR)/arrivals_$(release)_SS.txt $(FIGURES_DIR)/arrivals_$(release)_FF.txt) --rerouted $(FIGURES_REROUTED) --out $@

FIGURES_VIEWS = $(foreach release,$(FIGURES_PORT_RELEASES),$(foreach corner,SS FF,\
    $(call figures_handoff,$(release))/cva_$(corner).lib $(call figures_handoff,$(release))/work/compare/top_$(corner).txt))

$(FIGURES_DIR)/ports.txt: $(call figures_input,$(FIGURES_VIEWS)) scripts/view_figures.py $(FIGURES_LISTS)
	$(FIGURES) ports $(foreach release,$(FIGURES_PORT_RELEASES),--release $(release) $(call figures_handoff,$(release))) --out $@

.PHONY: rel202-arrivals rel202-ports rel202-figures rel202-ports-bad
rel202-arrivals: $(FIGURES_DIR)/arrivals.txt
	@cat $<

rel202-ports: $(FIGURES_DIR)/ports.txt
	@cat $<

rel202-figures: rel2-handoff rel202-handoff rel202-issued-handoff
	@$(MAKE) --no-print-directory rel202-arrivals rel202-ports

# Show the port table failing on a slow view of release 2.0.1 whose tap_ready has
# lost its setup and hold arcs
FIGURES_BAD = $(FIGURES_WORK)/tap_arcs_removed

rel202-ports-bad: tests/cases/view_tap_arcs_removed.sed scripts/view_figures.py
	@rm -rf $(FIGURES_BAD) && mkdir -p $(FIGURES_BAD)/work/compare
	sed -f tests/cases/view_tap_arcs_removed.sed $(FIGURES_REL201_HANDOFF_DIR)/cva_SS.lib > $(FIGURES_BAD)/cva_SS.lib
	@if cmp -s $(FIGURES_REL201_HANDOFF_DIR)/cva_SS.lib $(FIGURES_BAD)/cva_SS.lib; then \
	    echo "rel202-ports-bad: the change matched nothing in the view"; exit 1; fi
	ln -s $(abspath $(FIGURES_REL201_HANDOFF_DIR))/cva_FF.lib $(FIGURES_BAD)/cva_FF.lib
	ln -s $(abspath $(FIGURES_REL201_HANDOFF_DIR))/work/compare/top_SS.txt $(abspath $(FIGURES_REL201_HANDOFF_DIR))/work/compare/top_FF.txt \
	    $(FIGURES_BAD)/work/compare/
	$(call expect_failure,rel202-ports-bad,$(call rel2_logged,$(FIGURES) ports --release 2.0.1 $(FIGURES_BAD) \
	    --out $(FIGURES_BAD)/ports.txt,$(FIGURES_BAD)/ports.log),the view without tap_ready's arcs)
	@grep -q 'FAIL: .*tap_ready of the tap group has no setup arc' $(FIGURES_BAD)/ports.log || { \
	    echo "rel202-ports-bad: the failure does not name tap_ready's missing arc"; exit 1; }
