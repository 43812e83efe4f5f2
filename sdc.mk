# Stand-alone hand-off constraints

STA_EXE ?= sta
STA_THREADS ?= 4
SDC_CHECK_DIR = $(HANDOFF_WORK)/sdc
SDC_MODES = func shift
HANDOFF_SDCS = $(foreach mode,$(SDC_MODES),$(HANDOFF_DIR)/cva_$(mode).sdc)
SDC_SOURCES = $(sort $(wildcard constraints/*.sdc constraints/*.tcl $(CONSTRAINTS_DIR)/*.sdc $(CONSTRAINTS_DIR)/*.tcl))
SDC_TIMING = CVA_ROOT=$(abspath .) CVA_LIBS="$(call view_libs,SS)" \
    CVA_NETLIST=$(abspath $(RESULTS))/6_final.v CVA_SPEF=$(abspath $(RESULTS))/6_final.spef

.PHONY: handoff-sdc check-handoff-sdc check-handoff-sdc-bad
handoff-sdc: $(HANDOFF_SDCS)

# Resolve each mode's constraints on the routed netlist. Like the views, they come
# from a kept results folder when RESULTS names it and HANDOFF_LAYOUT is empty.
$(HANDOFF_DIR)/cva_%.sdc: $(HANDOFF_LAYOUT) $(RESULTS)/6_final.v $(RESULTS)/6_final.spef $(CONSTRAINTS_DIR)/cva_%.sdc \
    $(SDC_SOURCES) flow/handoff_sdc.tcl
	@mkdir -p $(dir $@) $(SDC_CHECK_DIR)
	@$(SDC_TIMING) CVA_MODE=$* CVA_CONSTRAINTS=$(CONSTRAINTS_DIR) CVA_HANDOFF_SDC=$(abspath $@) \
	    $(STA_EXE) -no_init -threads $(STA_THREADS) -exit flow/handoff_sdc.tcl > $(SDC_CHECK_DIR)/handoff_$*.log 2>&1 \
	    || { tail -5 $(SDC_CHECK_DIR)/handoff_$*.log; exit 1; }
	@grep "^handoff_sdc:" $(SDC_CHECK_DIR)/handoff_$*.log

# Time one mode under given constraints: $(1) mode, $(2) SDC, $(3) result name, $(4) 1 for the project's SDC
define sdc_timing
	$(SDC_TIMING) CVA_SDC=$(abspath $(2)) CVA_TIMING=$(abspath $(SDC_CHECK_DIR))/$(3).txt $(if $(4),CVA_PROJECT=1) \
	    $(STA_EXE) -no_init -threads $(STA_THREADS) -exit flow/handoff_timing.tcl > $(SDC_CHECK_DIR)/$(3).log 2>&1 \
	    || { tail -5 $(SDC_CHECK_DIR)/$(3).log; exit 1; }; \
	grep "^handoff_timing:" $(SDC_CHECK_DIR)/$(3).log
endef

# Compare the endpoint slacks of a stand-alone SDC, read from an empty folder, with
# the project's: $(1) mode, $(2) stand-alone SDC, $(3) name of the copy
define sdc_compare
	rm -rf $(SDC_CHECK_DIR)/$(3) && mkdir -p $(SDC_CHECK_DIR)/$(3) && cp $(2) $(SDC_CHECK_DIR)/$(3)/cva_$(1).sdc; \
	$(call sdc_timing,$(1),$(CONSTRAINTS_DIR)/cva_$(1).sdc,project_$(1),1); \
	$(call sdc_timing,$(1),$(SDC_CHECK_DIR)/$(3)/cva_$(1).sdc,$(3)_$(1)); \
	if cmp -s $(SDC_CHECK_DIR)/project_$(1).txt $(SDC_CHECK_DIR)/$(3)_$(1).txt; then \
	    echo "check-handoff-sdc: $(1): $(3) SDC gives the project's timing at every endpoint"; \
	else \
	    echo "check-handoff-sdc: $(1): $(3) SDC differs from the project's:"; \
	    diff $(SDC_CHECK_DIR)/project_$(1).txt $(SDC_CHECK_DIR)/$(3)_$(1).txt | head -6; \
	    failed="$$failed $(1)"; \
	fi
endef

# Show that each stand-alone SDC times the layout as the project's SDC of its mode does
check-handoff-sdc: $(HANDOFF_SDCS)
	@mkdir -p $(SDC_CHECK_DIR); failed=""; \
	$(foreach mode,$(SDC_MODES),$(call sdc_compare,$(mode),$(HANDOFF_DIR)/cva_$(mode).sdc,alone);) \
	if [ -n "$$failed" ]; then echo "check-handoff-sdc: FAIL in$$failed"; exit 1; fi; \
	echo "check-handoff-sdc: passed"

# Show the comparison failing on a stand-alone SDC with one port delay changed in each mode
check-handoff-sdc-bad: $(HANDOFF_SDCS)
	@mkdir -p $(SDC_CHECK_DIR); failed=""; \
	$(foreach mode,$(SDC_MODES),sed -f tests/cases/handoff_sdc_bad.sed $(HANDOFF_DIR)/cva_$(mode).sdc > $(SDC_CHECK_DIR)/bad_$(mode).sdc; \
	    $(call sdc_compare,$(mode),$(SDC_CHECK_DIR)/bad_$(mode).sdc,bad);) \
	if [ "$$failed" != " func shift" ]; then \
	    echo "check-handoff-sdc-bad: the comparison passed a bad SDC"; exit 1; \
	fi; \
	echo "check-handoff-sdc-bad: the comparison failed on both bad SDCs, as it must"
