# Release 4.0: the 32-lane derivative of release 2.0.1, a new base layout in an
# outline of its own

# The derivative's copy: the patches of release 2.0.3's repaired copy, then the
# derivative's own in rel4/patches/, LANES = 32 first
REL4_SRC ?= build/rel4/src
REL4_PATCHES = $(REL203_PATCHES) $(sort $(wildcard rel4/patches/*.patch))
REL4_COPY = ECO_SRC=$(REL4_SRC) ECO_PATCHES="$(REL4_PATCHES)"
REL4_RTL_FILES = $(addprefix $(REL4_SRC)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(REL4_SRC)/design.json 2>/dev/null))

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
# mission's constraints, to which the layout adds its clock transition aim from
# the tree on. The layout was built and signed off at four threads, and repeats
# exactly only at that count, so the count is pinned.
REL4_DIR ?= build/rel4/flow
REL4_RESULTS = $(REL4_DIR)/results/asap7/cva/base
REL4_REPORTS = $(REL4_DIR)/reports/asap7/cva/base
REL4 = FLOW_DIR=$(REL4_DIR) LAYOUT_CONFIG=rel4/config.mk LAYOUT_SETTINGS="rel4/config.mk flow/outline.tcl rel4/constraints/cva_flow.sdc" \
    LAYOUT_INPUTS="flow/global_place_spares.tcl flow/spares.tcl" \
    LAYOUT_STAGE_INPUTS="rel4/tree.mk rel4/cts_start.tcl rel4/stage_setup.tcl rel4/constraints/cva_clock_aim.tcl flow/grade_cts_done.tcl \
    flow/grade_route_done.tcl flow/hold_branches.tcl" RTL_FILES="$(REL4_RTL_FILES)" THREADS=4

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

# The floorplan and scan check with the derivative's settings, which also name its
# channel count and bank order
.PHONY: rel4-check-floorplan rel4-check-floorplan-bad
rel4-check-floorplan rel4-check-floorplan-bad: rel4-%: $(REL4_SRC)/.applied
	@$(MAKE) --no-print-directory $* $(REL4) FLOORPLAN_SETTINGS="flow/config.mk rel4/config.mk"

# Hand-off views, own checks and sign-off

REL4_CHECKS_DIR ?= build/rel4/checks
REL4_HANDOFF_DIR ?= build/rel4/handoff
REL4_SIGNOFF_DIR = build/signoff/cva32

.PHONY: rel4-handoff rel4-check-views rel4-own-checks rel4-own-checks-bad rel4-bench rel4-bench-final rel4-signoff-run rel4-signoff
rel4-handoff: rel4-gds
	@$(MAKE) --no-print-directory handoff $(REL4) HANDOFF_DIR=$(REL4_HANDOFF_DIR)

rel4-check-views: rel4-handoff
	@$(MAKE) --no-print-directory check-views $(REL4) HANDOFF_DIR=$(REL4_HANDOFF_DIR)

# The own checks read the derivative's results folder, its copy's RTL and the
# mission's constraints. The spare check holds release 2.0's spare plan on the new
# placement. The abstract is new, so no abstract is held to an earlier one. The
# scan enable check reads sign-off's extraction where its run has left one.
REL4_SCAN_ENABLE_SPEF = $(call scan_enable_spef,$(REL4_SIGNOFF_DIR),$(REL4_HANDOFF_DIR))
REL4_OWN = $(REL4) CHECKS_DIR=$(REL4_CHECKS_DIR) XCHECK_DIR=$(REL4_CHECKS_DIR)/xcheck \
    XCHECK_RTL="$(REL4_RTL_FILES)" FLOORPLAN_SETTINGS="flow/config.mk rel4/config.mk" CHECK_CONFIG=signoff/cva32.toml \
    OWN_CHECKS_EXTRA="check-spare-cells check-stop-tready check-spef check-scan-enable" HANDOFF_DIR=$(REL4_HANDOFF_DIR) \
    SPEF_REFERENCE_DIR=$(REL4_SIGNOFF_DIR) REL2_SETTINGS=rel4/config.mk \
    REL2_HANDOFF_DIR=$(REL4_HANDOFF_DIR) REL2_CHECKS_DIR=$(REL4_CHECKS_DIR) REL2_SPARE_DEF=$(REL4_RESULTS)/6_final.def \
    REL2_REPORTS=$(REL4_REPORTS) STOP_TREADY_SRC=$(REL4_SRC) STOP_TREADY_RULE=2.0.3 STOP_TREADY_DIR=$(REL4_CHECKS_DIR)/stop-tready \
    SCAN_ENABLE_RELEASE=rel4 SCAN_ENABLE_SPEF=$(REL4_SCAN_ENABLE_SPEF)

rel4-own-checks: rel4-handoff
	@$(MAKE) --no-print-directory own-checks $(REL4_OWN)

rel4-own-checks-bad: rel4-handoff eco-handoff
	@$(MAKE) --no-print-directory own-checks-bad check-spare-cells-bad check-stop-tready-bad check-scan-enable-bad $(REL4_OWN)
	@$(MAKE) --no-print-directory rel4-survivors-bad

# The bench, every run of release 2.0.1's, on the derivative's copy or its final netlist
REL4_BENCH_NETLIST ?=
rel4-bench:
	@$(MAKE) --no-print-directory eco-bench $(REL4_COPY) ECO_BENCH_DIR=build/rel4/tb$(if $(REL4_BENCH_NETLIST),/netlist) \
	    ECO_BENCH_NETLIST=$(REL4_BENCH_NETLIST) ECO_BENCH_MORE='$(REL201_BENCH_MORE)'

rel4-bench-final: rel4-gds
	@$(MAKE) --no-print-directory rel4-bench REL4_BENCH_NETLIST=$(REL4_RESULTS)/6_final.v

# The derivative's final DEF checksum, equal in the development build and in a
# clean checkout's make signoff of commit a173a3a
RELEASE_4_0_DEF_MD5 = 7dfb7952fd444b0ffb16d37073035f16

.PHONY: release-checksum-4.0
release-checksum-4.0: rel4-gds
	$(call release_checksum,4.0,$(REL4_RESULTS)/6_final.def,$(RELEASE_4_0_DEF_MD5))

# Sign-off's run on the derivative's configuration, then the clock report, the own
# checks, the views against flat timing and the bench on the final netlist. Every
# verdict is printed before the target fails. The frozen ports and pin order are
# held against release 2.0's final DEF, which is rebuilt to its checksum first,
# and the derivative's own final DEF is held to its checksum.
rel4-signoff-run: release-reference-2.0 release-checksum-4.0 rel4-gds
	@mkdir -p $(dir $(REL4_SIGNOFF_DIR))
	$(REL4_SIGNOFF) --out $(REL4_SIGNOFF_DIR)

rel4-signoff: rel4-handoff
	@status=0; \
	$(MAKE) --no-print-directory rel4-signoff-run || status=1; \
	$(call run_targets,rel4-signoff,rel4-clock-report rel4-own-checks rel4-check-views rel4-bench-final rel4-survivors); \
	exit $$status

# Pictures of the routed layout, of the placement by unit and of where the MAC
# lanes lie, for the run record
.PHONY: rel4-pictures
rel4-pictures: rel4-gds flow/picture.tcl scripts/lane_picture.py scripts/unit_picture.py
	@mkdir -p runs/pictures
	$(call routed_picture,$(REL4_RESULTS)/6_final.def,runs/pictures/cva_rel4_routed.png,$(REL4_DIR)/logs/picture_routed.log)
	python3 scripts/unit_picture.py --def $(REL4_RESULTS)/3_place.def --out runs/pictures/cva_rel4_units.svg \
	    --title "release 4.0 placed, colored by unit (scripts/unit_picture.py on 3_place.def of commit $$(git rev-parse --short HEAD))"
	python3 scripts/lane_picture.py --def $(REL4_RESULTS)/6_final.def --out runs/pictures/cva_rel4_lanes.svg \
	    --title "release 4.0, where the 32 MAC lanes lie (scripts/lane_picture.py on the final DEF of commit $$(git rev-parse --short HEAD))"
