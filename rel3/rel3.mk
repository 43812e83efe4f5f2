# Release 3.0: the 900 MHz grade of release 2.0.1, a new base layout in the same
# outline, pins and abstract

REL3_DIR ?= build/rel3/flow
REL3_RESULTS = $(REL3_DIR)/results/asap7/cva/base
REL3_REPORTS = $(REL3_DIR)/reports/asap7/cva/base
REL3_CONSTRAINTS = rel3/constraints

# The flow's own stages on the second patched copy, release 2.0.1's function, with
# the grade's constraints and settings
REL3 = FLOW_DIR=$(REL3_DIR) LAYOUT_CONFIG=rel3/config.mk LAYOUT_SETTINGS="rel2/config.mk rel3/config.mk" \
    LAYOUT_INPUTS="flow/global_place_spares.tcl flow/spares.tcl" \
    LAYOUT_STAGE_INPUTS="rel3/tree.mk flow/grade_cts_done.tcl flow/grade_route_done.tcl flow/hold_branches.tcl" RTL_FILES="$(REL201_RTL_FILES)" CONSTRAINTS_DIR=$(REL3_CONSTRAINTS)

.PHONY: rel3-synth rel3-floorplan rel3-place rel3-cts rel3-route rel3-eco rel3-gds rel3-clock-report rel3-ci-flow
rel3-synth rel3-floorplan rel3-place rel3-cts rel3-route rel3-eco rel3-gds rel3-clock-report rel3-ci-flow: rel3-%: $(REL201_SRC)/.applied
	@$(MAKE) --no-print-directory $* $(REL3)

# The grade's design description: the second copy's, with the clocks at the grade's
# periods, which sign-off's bench and power checks take the workload's clock from
REL3_DESIGN = build/rel3/design_root.json
$(REL3_DESIGN): $(REL201_SRC)/.applied $(REL3_CONSTRAINTS)/cva_periods.tcl scripts/grade_design.py
	@mkdir -p $(@D)
	python3 scripts/grade_design.py --design $(REL201_SRC)/design_root.json --periods $(REL3_CONSTRAINTS)/cva_periods.tcl \
	    --flow-config rel3/config.mk --sdc $(REL3_CONSTRAINTS)/cva_func.sdc --out $@

# Releases 1.0.1, 1.1, 2.0 and 2.0.1 rebuilt from this checkout, against the final
# DEF checksums of their records
RELEASE_2_0_1_DEF_MD5 = 13b47f6a0c40b848c18bf102f939be48

.PHONY: release-checksums-2.0.1
release-checksums-2.0.1: release-checksums-2.0 rel201-layout
	$(call release_checksum,2.0.1,$(REL201_RESULTS)/6_final.def,$(RELEASE_2_0_1_DEF_MD5))

# The same with release 3.0, so that make signoff fails when any of the five moves
RELEASE_3_0_DEF_MD5 = 0db5a4078103f025485a3d1e0c3ed25d

.PHONY: release-checksums-3.0
release-checksums-3.0: release-checksums-2.0.1 rel3-gds
	$(call release_checksum,3.0,$(REL3_RESULTS)/6_final.def,$(RELEASE_3_0_DEF_MD5))

# Clock arrival estimate of the tree stage, on placement parasitics
.PHONY: rel3-clock-estimate
rel3-clock-estimate:
	@$(MAKE) --no-print-directory rel3-clock-estimate-run $(REL3)

.PHONY: rel3-clock-estimate-run
rel3-clock-estimate-run:
	@$(LAYOUT) run RUN_SCRIPT=$(abspath flow/clock_estimate.tcl) CVA_STAGE=4_cts RUN_LOG_NAME_STEM=clock_estimate \
	    > $(FLOW_DIR)/logs/clock_estimate.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/clock_estimate.log; exit 1; }
	@grep -E '^clock_estimate:|^worst slack' $(FLOW_DIR)/logs/clock_estimate.log

# Hand-off views, own checks and sign-off

REL3_CHECKS_DIR ?= build/rel3/checks
REL3_HANDOFF_DIR ?= build/rel3/handoff
REL3_SIGNOFF = signoff run signoff/cva_rel3.toml
REL3_SIGNOFF_DIR = build/signoff/cva_rel3
REL3_PERIOD_NS = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(REL3_DESIGN) 2>/dev/null)

.PHONY: rel3-handoff rel3-own-checks rel3-own-checks-bad rel3-check-views rel3-bench rel3-bench-final rel3-signoff
rel3-handoff: rel3-gds
	@$(MAKE) --no-print-directory handoff $(REL3) HANDOFF_DIR=$(REL3_HANDOFF_DIR)

rel3-check-views: rel3-handoff
	@$(MAKE) --no-print-directory check-views $(REL3) HANDOFF_DIR=$(REL3_HANDOFF_DIR)

# The own checks read release 3.0's results folder, the second copy's RTL and the
# grade's constraints. The spare check holds the spares of release 2.0's plan on the
# new placement, and the abstract is held to release 2.0's.
REL3_OWN = $(REL3) CHECKS_DIR=$(REL3_CHECKS_DIR) XCHECK_DIR=$(REL3_CHECKS_DIR)/xcheck \
    XCHECK_RTL="$(REL201_RTL_FILES)" FLOORPLAN_SETTINGS="flow/config.mk rel2/config.mk" CHECK_CONFIG=signoff/cva_rel3.toml \
    OWN_CHECKS_EXTRA="check-spare-cells check-lef-match check-stop-tready check-spef" HANDOFF_DIR=$(REL3_HANDOFF_DIR) \
    SPEF_REFERENCE_DIR=$(REL3_SIGNOFF_DIR) \
    REL2_HANDOFF_DIR=$(REL3_HANDOFF_DIR) REL2_CHECKS_DIR=$(REL3_CHECKS_DIR) REL2_SPARE_DEF=$(REL3_RESULTS)/6_final.def \
    REL2_REPORTS=$(REL3_REPORTS) REL2_LEF_REFERENCE=$(abspath $(REL2_HANDOFF_DIR))/cva.lef

rel3-own-checks: rel3-handoff rel2-handoff
	@$(MAKE) --no-print-directory own-checks $(REL3_OWN)

rel3-own-checks-bad: rel3-handoff rel2-handoff eco-handoff
	@$(MAKE) --no-print-directory own-checks-bad check-spare-cells-bad check-lef-match-bad check-stop-tready-bad $(REL3_OWN)

# The bench, every run of it, on the second copy's RTL or a netlist of release 3.0,
# at the grade's clock
rel3-bench: $(REL3_DESIGN)
	@$(MAKE) --no-print-directory rel201-bench BENCH_PERIOD_NS=$(REL3_PERIOD_NS) \
	    $(if $(REL3_BENCH_NETLIST),REL201_BENCH_NETLIST=$(REL3_BENCH_NETLIST) REL201_BENCH_DIR=$(REL3_BENCH_DIR))

rel3-bench-final: rel3-gds $(REL3_DESIGN)
	@$(MAKE) --no-print-directory rel3-bench REL3_BENCH_NETLIST=$(REL3_RESULTS)/6_final.v REL3_BENCH_DIR=build/rel3/tb-final

# Sign off release 3.0: the checksum run of the four earlier releases, sign-off's run
# of the grade's configuration, the clock report, the own checks, the views against
# flat timing and the bench on the final netlist. Every verdict is printed before the
# target fails.
rel3-signoff: release-checksums-3.0 rel3-handoff $(REL3_DESIGN)
	@status=0; \
	$(REL3_SIGNOFF) || status=1; \
	$(call run_targets,rel3-signoff,rel3-clock-report rel3-own-checks rel3-check-views rel3-bench-final); \
	exit $$status

# Release 3.0's layout timed with release 2.0.1's 800 MHz constraints
rel3-at-800: rel3-gds
	@mkdir -p build/rel3
	signoff run signoff/cva_rel201.toml --only slack -D layout=$(REL3_RESULTS) -D release=$(REL201_RESULTS) \
	    --out build/rel3/at800

# CI: the grade's function checks on the second copy, and its flow through placement
# with the checks of the placed design, the equivalence proof of the placed netlist
# and its failing run, and the early sign-off on the grade's constraints
.PHONY: ci-rel3-function ci-rel3
ci-rel3-function: $(REL3_DESIGN)
	@mkdir -p $(CI_DIR)
	$(REL3_SIGNOFF) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/rel3

ci-rel3: $(REL201_SRC)/.applied
	@$(MAKE) --no-print-directory ci-flow equiv equiv-bad drop-spares-bad ci-early check-floorplan-bad $(REL3) EQUIV_SPARES=1 \
	    FLOORPLAN_SETTINGS="flow/config.mk rel2/config.mk" CI_SIGNOFF="$(REL3_SIGNOFF)"

# Pictures of the routed layout and of where its SLVT cells and hold buffers are,
# for the run record
.PHONY: rel3-pictures
rel3-pictures: rel3-gds flow/picture.tcl scripts/vt_picture.py
	@mkdir -p runs/pictures
	$(call routed_picture,$(REL3_RESULTS)/6_final.def,runs/pictures/cva_rel3_routed.png,$(REL3_DIR)/logs/picture_routed.log)
	python3 scripts/vt_picture.py --def $(REL3_RESULTS)/6_final.def --out runs/pictures/cva_rel3_vt.svg \
	    --title "release 3.0, SLVT cells and hold buffers (scripts/vt_picture.py on the final DEF of commit $$(git rev-parse --short HEAD))"
