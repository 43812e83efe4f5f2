# Release 4.0: the 32-lane derivative of release 2.0.1, a new base layout in an
# outline of its own

# The derivative's copy: release 1.1's and 2.0.1's patches, as the second copy has
# them, then the derivative's own in rel4/patches/, LANES = 32 first
REL4_SRC ?= build/rel4/src
REL4_PATCHES = $(REL201_PATCHES) $(sort $(wildcard rel4/patches/*.patch))
REL4_COPY = ECO_SRC=$(REL4_SRC) ECO_PATCHES="$(REL4_PATCHES)"
REL4_RTL_FILES = $(addprefix $(REL4_SRC)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(REL4_SRC)/design.json 2>/dev/null))
REL4_DESIGN = $(REL4_SRC)/design_root.json

.PHONY: rel4-src rel4-rtl-lint
rel4-src:
	@$(MAKE) --no-print-directory eco-src $(REL4_COPY)

rel4-rtl-lint:
	@$(MAKE) --no-print-directory eco-rtl-lint $(REL4_COPY)

# Inside the copy's own make, eco/eco.mk makes this stamp
ifneq ($(abspath $(ECO_SRC)),$(abspath $(REL4_SRC)))
$(REL4_SRC)/.applied: FORCE
	@$(MAKE) --no-print-directory eco-src $(REL4_COPY)
endif

# Sign-off's configuration of the derivative
REL4_SIGNOFF = signoff run signoff/cva32.toml

# The flow's own stages on the derivative's copy, with its settings and the
# mission's constraints
REL4_DIR ?= build/rel4/flow
REL4_RESULTS = $(REL4_DIR)/results/asap7/cva/base
REL4_REPORTS = $(REL4_DIR)/reports/asap7/cva/base
REL4 = FLOW_DIR=$(REL4_DIR) LAYOUT_CONFIG=rel4/config.mk LAYOUT_SETTINGS="rel4/config.mk flow/outline.tcl rel4/constraints/cva_flow.sdc" \
    LAYOUT_INPUTS="flow/global_place_spares.tcl flow/spares.tcl" \
    LAYOUT_STAGE_INPUTS="rel4/tree.mk flow/grade_cts_done.tcl flow/grade_route_done.tcl flow/hold_branches.tcl" RTL_FILES="$(REL4_RTL_FILES)"

.PHONY: rel4-synth rel4-floorplan rel4-place rel4-cts rel4-route rel4-eco rel4-gds rel4-clock-report rel4-ci-flow
rel4-synth rel4-floorplan rel4-place rel4-cts rel4-route rel4-eco rel4-gds rel4-clock-report rel4-ci-flow: rel4-%: $(REL4_SRC)/.applied
	@$(MAKE) --no-print-directory $* $(REL4)

# The planned floorplan, drawn from the outline before any floorplan run
REL4_PLAN_DIE = 321.840 160.920
.PHONY: rel4-plan-picture
rel4-plan-picture: scripts/plan_picture.py
	python3 scripts/plan_picture.py --die $(REL4_PLAN_DIE) --out runs/pictures/cva_rel4_plan.svg \
	    --title "release 4.0, planned floorplan at 32 lanes (scripts/plan_picture.py, commit $$(git rev-parse --short HEAD))"

# CI: the derivative's function checks at 32 lanes, and its flow through placement
# with the checks of the placed design, the equivalence proof of the placed netlist
# and its failing runs, and the early sign-off on its constraints
.PHONY: ci-rel4-function ci-rel4
ci-rel4-function: $(REL4_SRC)/.applied
	@mkdir -p $(CI_DIR)
	$(REL4_SIGNOFF) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/rel4

ci-rel4: $(REL4_SRC)/.applied
	@$(MAKE) --no-print-directory ci-flow equiv equiv-bad drop-spares-bad ci-early check-floorplan-bad $(REL4) EQUIV_SPARES=1 \
	    FLOORPLAN_SETTINGS="flow/config.mk rel4/config.mk" CI_SIGNOFF="$(REL4_SIGNOFF)"
