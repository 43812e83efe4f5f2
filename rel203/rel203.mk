# Releases 2.0.3 and 3.0.1: release 2.0.1's function repaired

# The third patched copy: release 2.0.1's patches, then those of eco/2.0.3/. The
# second copy, which releases 2.0.1 and 3.0 build from, keeps its own patch list.
REL203_SRC ?= build/rel203/src
REL203_PATCHES = $(REL201_PATCHES) $(sort $(wildcard eco/2.0.3/*.patch))
REL203_COPY = ECO_SRC=$(REL203_SRC) ECO_PATCHES="$(REL203_PATCHES)"
REL203_RTL_FILES = $(addprefix $(REL203_SRC)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(REL203_SRC)/design.json 2>/dev/null))

.PHONY: rel203-src rel203-rtl-lint
rel203-src:
	@$(MAKE) --no-print-directory eco-src $(REL203_COPY)

rel203-rtl-lint:
	@$(MAKE) --no-print-directory eco-rtl-lint $(REL203_COPY)

# Inside the copy's own make, eco/eco.mk makes this stamp
ifneq ($(abspath $(ECO_SRC)),$(abspath $(REL203_SRC)))
$(REL203_SRC)/.applied: FORCE
	@$(MAKE) --no-print-directory eco-src $(REL203_COPY)
endif

# Layouts

# Each release takes the variable set of the release whose settings it keeps, with
# its own folder and the third copy's sources. Make takes the last of two
# assignments to one variable on its command line. Both layouts were built and
# signed off at four threads, and a layout repeats exactly only at its own count,
# so the thread count is pinned.
REL203_DIR ?= build/rel203/flow
REL203_RESULTS = $(REL203_DIR)/results/asap7/cva/base
REL203_REPORTS = $(REL203_DIR)/reports/asap7/cva/base
REL203 = $(REL2) FLOW_DIR=$(REL203_DIR) LAYOUT_CONFIG=rel203/config.mk LAYOUT_SETTINGS="rel2/config.mk rel203/config.mk" \
    LAYOUT_STAGE_INPUTS="rel3/tree.mk flow/grade_cts_done.tcl flow/grade_route_done.tcl flow/hold_branches.tcl" \
    RTL_FILES="$(REL203_RTL_FILES)" THREADS=4

REL301_DIR ?= build/rel301/flow
REL301_RESULTS = $(REL301_DIR)/results/asap7/cva/base
REL301_REPORTS = $(REL301_DIR)/reports/asap7/cva/base
REL301 = $(REL3) FLOW_DIR=$(REL301_DIR) RTL_FILES="$(REL203_RTL_FILES)" THREADS=4

# release 2.0.3: the mission's constraints with release 2.0's outline and spares and
# release 3.0's tree settings
.PHONY: rel203-synth rel203-floorplan rel203-place rel203-cts rel203-route rel203-eco rel203-gds rel203-clock-report
rel203-synth rel203-floorplan rel203-place rel203-cts rel203-route rel203-eco rel203-gds rel203-clock-report: rel203-%: $(REL203_SRC)/.applied
	@$(MAKE) --no-print-directory $* $(REL203)

# release 3.0.1: the 900 MHz grade with release 3.0's settings and constraints
.PHONY: rel301-synth rel301-floorplan rel301-place rel301-cts rel301-route rel301-eco rel301-gds rel301-clock-report
rel301-synth rel301-floorplan rel301-place rel301-cts rel301-route rel301-eco rel301-gds rel301-clock-report: rel301-%: $(REL203_SRC)/.applied
	@$(MAKE) --no-print-directory $* $(REL301)

# The grade's design description: the third copy's, with the clocks at the grade's
# periods, from which sign-off's bench and power checks take the workload's clock
REL301_DESIGN = build/rel301/design_root.json
$(REL301_DESIGN): $(REL203_SRC)/.applied $(REL3_CONSTRAINTS)/cva_periods.tcl scripts/grade_design.py
	@mkdir -p $(@D)
	python3 scripts/grade_design.py --design $(REL203_SRC)/design_root.json --periods $(REL3_CONSTRAINTS)/cva_periods.tcl \
	    --flow-config rel3/config.mk --sdc $(REL3_CONSTRAINTS)/cva_func.sdc --out $@

# Hand-off views, own checks and sign-off

REL203_CHECKS_DIR ?= build/rel203/checks
REL203_HANDOFF_DIR ?= build/rel203/handoff
REL203_SIGNOFF = signoff run signoff/cva_rel203.toml
REL203_SIGNOFF_DIR = build/signoff/cva_rel203

REL301_CHECKS_DIR ?= build/rel301/checks
REL301_HANDOFF_DIR ?= build/rel301/handoff
REL301_SIGNOFF = signoff run signoff/cva_rel301.toml
REL301_SIGNOFF_DIR = build/signoff/cva_rel301
REL301_PERIOD_NS = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(REL301_DESIGN) 2>/dev/null)

.PHONY: rel203-handoff rel203-check-views rel301-handoff rel301-check-views
rel203-handoff: rel203-gds
	@$(MAKE) --no-print-directory handoff $(REL203) HANDOFF_DIR=$(REL203_HANDOFF_DIR)

rel203-check-views: rel203-handoff
	@$(MAKE) --no-print-directory check-views $(REL203) HANDOFF_DIR=$(REL203_HANDOFF_DIR)

rel301-handoff: rel301-gds
	@$(MAKE) --no-print-directory handoff $(REL301) HANDOFF_DIR=$(REL301_HANDOFF_DIR)

rel301-check-views: rel301-handoff
	@$(MAKE) --no-print-directory check-views $(REL301) HANDOFF_DIR=$(REL301_HANDOFF_DIR)

# Own checks
# Both releases take release 3.0's: the spares of release 2.0's plan on the new
# placement, the abstract held to release 2.0's, the stop check on the third
# copy's RTL with the repaired ready rule and the parasitics against sign-off's
# extraction.
REL203_OWN_SHARED = XCHECK_RTL="$(REL203_RTL_FILES)" FLOORPLAN_SETTINGS="flow/config.mk rel2/config.mk" \
    OWN_CHECKS_EXTRA="check-spare-cells check-lef-match check-stop-tready check-spef" \
    REL2_LEF_REFERENCE=$(abspath $(REL2_HANDOFF_DIR))/cva.lef STOP_TREADY_SRC=$(REL203_SRC) STOP_TREADY_RULE=2.0.3

REL203_OWN = $(REL203) $(REL203_OWN_SHARED) CHECKS_DIR=$(REL203_CHECKS_DIR) XCHECK_DIR=$(REL203_CHECKS_DIR)/xcheck \
    CHECK_CONFIG=signoff/cva_rel203.toml HANDOFF_DIR=$(REL203_HANDOFF_DIR) SPEF_REFERENCE_DIR=$(REL203_SIGNOFF_DIR) \
    REL2_HANDOFF_DIR=$(REL203_HANDOFF_DIR) REL2_CHECKS_DIR=$(REL203_CHECKS_DIR) REL2_SPARE_DEF=$(REL203_RESULTS)/6_final.def \
    REL2_REPORTS=$(REL203_REPORTS) STOP_TREADY_DIR=$(REL203_CHECKS_DIR)/stop-tready

REL301_OWN = $(REL301) $(REL203_OWN_SHARED) CHECKS_DIR=$(REL301_CHECKS_DIR) XCHECK_DIR=$(REL301_CHECKS_DIR)/xcheck \
    CHECK_CONFIG=signoff/cva_rel301.toml HANDOFF_DIR=$(REL301_HANDOFF_DIR) SPEF_REFERENCE_DIR=$(REL301_SIGNOFF_DIR) \
    REL2_HANDOFF_DIR=$(REL301_HANDOFF_DIR) REL2_CHECKS_DIR=$(REL301_CHECKS_DIR) REL2_SPARE_DEF=$(REL301_RESULTS)/6_final.def \
    REL2_REPORTS=$(REL301_REPORTS) STOP_TREADY_DIR=$(REL301_CHECKS_DIR)/stop-tready

.PHONY: rel203-own-checks rel203-own-checks-bad rel301-own-checks rel301-own-checks-bad
rel203-own-checks: rel203-handoff rel2-handoff
	@$(MAKE) --no-print-directory own-checks $(REL203_OWN)

rel203-own-checks-bad: rel203-handoff rel2-handoff eco-handoff
	@$(MAKE) --no-print-directory own-checks-bad check-spare-cells-bad check-lef-match-bad check-stop-tready-bad $(REL203_OWN)

rel301-own-checks: rel301-handoff rel2-handoff
	@$(MAKE) --no-print-directory own-checks $(REL301_OWN)

rel301-own-checks-bad: rel301-handoff rel2-handoff eco-handoff
	@$(MAKE) --no-print-directory own-checks-bad check-spare-cells-bad check-lef-match-bad check-stop-tready-bad $(REL301_OWN)

# Bench
# Every run of release 2.0.1's, on the third copy's RTL or a netlist given as
# REL203_BENCH_NETLIST; release 3.0.1's at the grade's clock, in folders of its own
REL203_BENCH_NETLIST ?=
REL203_BENCH_DIR ?= build/rel203/tb$(if $(REL203_BENCH_NETLIST),/netlist)
REL203_BENCH_MORE = $(REL201_BENCH_MORE), $(REL203_NEW_MORE)
REL301_BENCH_NETLIST ?=
REL301_BENCH_DIR ?= build/rel301/tb$(if $(REL301_BENCH_NETLIST),/netlist)

.PHONY: rel203-bench rel203-bench-final rel301-bench rel301-bench-final
rel203-bench:
	@$(MAKE) --no-print-directory eco-bench $(REL203_COPY) ECO_BENCH_DIR=$(REL203_BENCH_DIR) \
	    ECO_BENCH_NETLIST=$(REL203_BENCH_NETLIST) ECO_BENCH_MORE='$(REL203_BENCH_MORE)'

rel203-bench-final: rel203-gds
	@$(MAKE) --no-print-directory rel203-bench REL203_BENCH_NETLIST=$(REL203_RESULTS)/6_final.v REL203_BENCH_DIR=build/rel203/tb-final

rel301-bench: $(REL301_DESIGN)
	@$(MAKE) --no-print-directory rel203-bench BENCH_PERIOD_NS=$(REL301_PERIOD_NS) \
	    REL203_BENCH_NETLIST=$(REL301_BENCH_NETLIST) REL203_BENCH_DIR=$(REL301_BENCH_DIR)

rel301-bench-final: rel301-gds $(REL301_DESIGN)
	@$(MAKE) --no-print-directory rel301-bench REL301_BENCH_NETLIST=$(REL301_RESULTS)/6_final.v REL301_BENCH_DIR=build/rel301/tb-final

# Scan enable from shift to capture, on sign-off's extraction where a run has left one
REL203_SCAN_ENABLE = FLOW_DIR=$(REL203_DIR) CONSTRAINTS_DIR=constraints SCAN_ENABLE_RELEASE=rel203 \
    SCAN_ENABLE_SPEF=$(call scan_enable_spef,$(REL203_SIGNOFF_DIR),$(REL203_HANDOFF_DIR))
REL301_SCAN_ENABLE = FLOW_DIR=$(REL301_DIR) CONSTRAINTS_DIR=$(REL3_CONSTRAINTS) SCAN_ENABLE_RELEASE=rel301 \
    SCAN_ENABLE_SPEF=$(call scan_enable_spef,$(REL301_SIGNOFF_DIR),$(REL301_HANDOFF_DIR))

.PHONY: rel203-check-scan-enable rel203-check-scan-enable-bad rel301-check-scan-enable rel301-check-scan-enable-bad
rel203-check-scan-enable rel203-check-scan-enable-bad: rel203-%:
	@$(MAKE) --no-print-directory $* $(REL203_SCAN_ENABLE)

rel301-check-scan-enable rel301-check-scan-enable-bad: rel301-%:
	@$(MAKE) --no-print-directory $* $(REL301_SCAN_ENABLE)

# Final DEF checksums of the repaired releases, equal in the development build and
# in a clean checkout's make signoff of commit a173a3a
RELEASE_2_0_3_DEF_MD5 = 6e552e78eaafe9077c1473a95fe4de93
RELEASE_3_0_1_DEF_MD5 = a045871f264cd6fd12fc883bc22548fd

.PHONY: release-checksum-2.0.3 release-checksum-3.0.1
release-checksum-2.0.3: rel203-gds
	$(call release_checksum,2.0.3,$(REL203_RESULTS)/6_final.def,$(RELEASE_2_0_3_DEF_MD5))

release-checksum-3.0.1: rel301-gds
	$(call release_checksum,3.0.1,$(REL301_RESULTS)/6_final.def,$(RELEASE_3_0_1_DEF_MD5))

# Sign-off
# Each holds its final DEF to its checksum, then runs sign-off's run of its
# configuration, the clock report, the own checks, the views against flat timing
# and the bench on the final netlist. Every verdict is printed before the target
# fails. Both hold their ports, pins, pin order and outline against release 2.0's
# final DEF.
.PHONY: rel203-signoff rel301-signoff
rel203-signoff: release-reference-2.0 release-checksum-2.0.3 rel203-handoff
	@status=0; \
	$(REL203_SIGNOFF) || status=1; \
	$(call run_targets,rel203-signoff,rel203-clock-report rel203-own-checks rel203-check-views rel203-bench-final); \
	exit $$status

rel301-signoff: release-reference-2.0 release-checksum-3.0.1 rel301-handoff $(REL301_DESIGN)
	@status=0; \
	$(REL301_SIGNOFF) || status=1; \
	$(call run_targets,rel301-signoff,rel301-clock-report rel301-own-checks rel301-check-views rel301-bench-final); \
	exit $$status

# Pictures of the routed layouts
.PHONY: rel203-pictures rel301-pictures
rel203-pictures: rel203-gds flow/picture.tcl
	@mkdir -p runs/pictures
	$(call routed_picture,$(REL203_RESULTS)/6_final.def,runs/pictures/cva_rel203_routed.png,$(REL203_DIR)/logs/picture_routed.log)

rel301-pictures: rel301-gds flow/picture.tcl
	@mkdir -p runs/pictures
	$(call routed_picture,$(REL301_RESULTS)/6_final.def,runs/pictures/cva_rel301_routed.png,$(REL301_DIR)/logs/picture_routed.log)
