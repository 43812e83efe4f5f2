# Synthesis with the units kept, at 16 and 32 lanes

SYNTH_UNITS_DIR ?= build/synth-units

# Run synthesis by unit: $(1) RTL files, $(2) reports folder
define synthesize_units
	@mkdir -p $(2)
	@echo "synthesis by unit: $(words $(1)) RTL files to $(2)"
	@CVA_RTL_FILES="$(abspath $(1))" \
	CVA_SYNTH_SDC=$(abspath $(or $(CONSTRAINTS_DIR),constraints)/cva_flow.sdc) \
	CVA_SYNTH_REPORTS=$(abspath $(2)) \
	CVA_THREADS=$(THREADS) \
	CVA_SYNTH_EFFORT=$(SYNTH_EFFORT) \
	CVA_SLOW_LIBS="$(SYNTH_SLOW_LIBS)" \
	CVA_MACRO_LIBS="$(foreach macro,$(SYNTH_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)" \
	CVA_TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	CVA_CELL_LEFS="$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(foreach macro,$(SYNTH_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)" \
	$(SYNTH_EXE) $(abspath tools/synth_units.tcl) > $(2)/synth_units.log 2>&1 || { tail -20 $(2)/synth_units.log; exit 1; }
	@grep -E "FLOW-040|FLOW-042|SDC-002|SV-014|OUT-0" $(2)/synth_units.log || true
endef

SYNTH_UNITS_INPUTS = tools/synth_units.tcl tools/synth_units.mk tools/flow.mk $(CONSTRAINTS)

.PHONY: rel4-synth-units rel4-unit-cells
rel4-synth-units: $(SYNTH_UNITS_DIR)/16/synth_units_cells.txt $(SYNTH_UNITS_DIR)/32/synth_units_cells.txt

# Release 2.0.1's copy at 16 lanes
$(SYNTH_UNITS_DIR)/16/synth_units_cells.txt: $(REL201_SRC)/.applied $(SYNTH_UNITS_INPUTS)
	$(call synthesize_units,$(REL201_RTL_FILES),$(@D))

# The derivative's copy at 32 lanes, after the other to keep one synthesis running
$(SYNTH_UNITS_DIR)/32/synth_units_cells.txt: $(REL4_SRC)/.applied $(SYNTH_UNITS_INPUTS) | $(SYNTH_UNITS_DIR)/16/synth_units_cells.txt
	$(call synthesize_units,$(REL4_RTL_FILES),$(@D))

# Print the totals of the flat synthesis and the cells by unit
rel4-unit-cells: rel4-synth-units
	python3 scripts/unit_cells.py \
	    --flat-32 $(REL4_REPORTS)/synth_cells.txt --flat-16 $(REL201_REPORTS)/synth_cells.txt \
	    --units-32 $(SYNTH_UNITS_DIR)/32/synth_units_cells.txt --units-16 $(SYNTH_UNITS_DIR)/16/synth_units_cells.txt
