# Own checks of release 2.0

.PHONY: check-spare-cells check-spare-cells-bad check-lef-match check-lef-match-bad

# The folders are those of rel2/rel2.mk and eco/. These checks read the results as
# they stand, so that no check starts a layout run. A missing input makes the
# scripts fail.

# Spare cells

REL2_SETTINGS ?= rel2/config.mk
REL2_SPARE_DEF ?= $(REL2_RESULTS)/6_final.def
REL2_SPARE_DIR = $(REL2_CHECKS_DIR)/spare_cells
REL2_SPARE_CHECK = python3 scripts/check_spare_cells.py --config $(REL2_SETTINGS)

# Run a check with its report shown and kept, true when it passes: $(1) command, $(2) log
rel2_logged = { $(1); echo $$? > $(2).status; } | tee $(2); [ "$$(cat $(2).status)" -eq 0 ]

check-spare-cells: scripts/check_spare_cells.py
	$(REL2_SPARE_CHECK) --def $(REL2_SPARE_DEF) --chains $(REL2_REPORTS)/scan_chains.txt

# Show the check failing on release 1.1, which has no spares, on release 2.0 without
# its south-west group, and on release 2.0 with one spare input open
check-spare-cells-bad: scripts/check_spare_cells.py tests/cases/remove_spare_group.py tests/cases/spare_input_open.py
	@mkdir -p $(REL2_SPARE_DIR)
	$(call expect_failure,check-spare-cells-bad,$(call rel2_logged,$(REL2_SPARE_CHECK) --def $(ECO_RESULTS)/6_final.def,$(REL2_SPARE_DIR)/release_1_1.log),release 1.1's final DEF)

	python3 tests/cases/remove_spare_group.py $(REL2_SPARE_DEF) $(REL2_SPARE_DIR)/group_removed.def southwest
	@if cmp -s $(REL2_SPARE_DEF) $(REL2_SPARE_DIR)/group_removed.def; then \
	    echo "check-spare-cells-bad: the group removal changed nothing"; exit 1; fi
	$(call expect_failure,check-spare-cells-bad,$(call rel2_logged,$(REL2_SPARE_CHECK) --def $(REL2_SPARE_DIR)/group_removed.def,$(REL2_SPARE_DIR)/group_removed.log),the DEF without its south-west group)
	@grep -q '^check_spare_cells: FAIL (uncovered cells [1-9]' $(REL2_SPARE_DIR)/group_removed.log || { \
	    echo "check-spare-cells-bad: the DEF without its south-west group left every cell covered"; exit 1; }

	python3 tests/cases/spare_input_open.py $(REL2_SPARE_DEF) $(REL2_SPARE_DIR)/input_open.def
	@if cmp -s $(REL2_SPARE_DEF) $(REL2_SPARE_DIR)/input_open.def; then \
	    echo "check-spare-cells-bad: the open input changed nothing"; exit 1; fi
	$(call expect_failure,check-spare-cells-bad,$(call rel2_logged,$(REL2_SPARE_CHECK) --def $(REL2_SPARE_DIR)/input_open.def,$(REL2_SPARE_DIR)/input_open.log),the DEF with a spare input open)
	@grep -q '^check_spare_cells:   inputs: .* is open$$' $(REL2_SPARE_DIR)/input_open.log || { \
	    echo "check-spare-cells-bad: the run on the DEF with a spare input open did not name the open input"; exit 1; }

# Abstract against release 1.1's

REL2_LEF_DIR = $(REL2_CHECKS_DIR)/lef
REL2_LEF_REFERENCE ?= $(ECO_HANDOFF_DIR)/cva.lef
REL2_LEF_COMPARE = python3 scripts/compare_lef.py --reference $(REL2_LEF_REFERENCE)

check-lef-match: scripts/compare_lef.py
	$(REL2_LEF_COMPARE) --lef $(REL2_HANDOFF_DIR)/cva.lef

# Compare release 2.0's abstract changed by a sed script, which must fail and name the
# change in its verdict: $(1) case, $(2) description, $(3) pattern of the verdict
define rel2_lef_case
	@mkdir -p $(REL2_LEF_DIR)
	sed -f tests/cases/$(1).sed $(REL2_HANDOFF_DIR)/cva.lef > $(REL2_LEF_DIR)/$(1).lef
	@if cmp -s $(REL2_HANDOFF_DIR)/cva.lef $(REL2_LEF_DIR)/$(1).lef; then \
	    echo "check-lef-match-bad: $(1) matched nothing in the LEF"; exit 1; fi
	$(call expect_failure,check-lef-match-bad,$(call rel2_logged,$(REL2_LEF_COMPARE) --lef $(REL2_LEF_DIR)/$(1).lef,$(REL2_LEF_DIR)/$(1).log),$(2))
	@grep -q '^compare_lef: FAIL ($(3))$$' $(REL2_LEF_DIR)/$(1).log || { \
	    echo "check-lef-match-bad: the verdict on $(2) does not name the change alone"; exit 1; }
endef

# Show the comparison failing on a moved signal pin, a moved supply strap and a grown
# obstruction
check-lef-match-bad: scripts/compare_lef.py tests/cases/lef_pin_moved.sed tests/cases/lef_supply_moved.sed \
    tests/cases/lef_obstruction_grown.sed
	$(call rel2_lef_case,lef_pin_moved,the LEF with qry_tdata[5] moved,pins differ: qry_tdata\[5\])
	$(call rel2_lef_case,lef_supply_moved,the LEF with a VSS strap moved,pins differ: VSS)
	$(call rel2_lef_case,lef_obstruction_grown,the LEF with the M4 obstruction grown,obstructions grow on M4)
