# Release 2.0: release 1.1's function laid out again with spare cells

REL2_DIR ?= build/rel2/flow
REL2_RESULTS = $(REL2_DIR)/results/asap7/cva/base
REL2_REPORTS = $(REL2_DIR)/reports/asap7/cva/base

# The flow's own stages on the patched copy, with the settings of release 2.0
REL2 = FLOW_DIR=$(REL2_DIR) LAYOUT_CONFIG=rel2/config.mk LAYOUT_SETTINGS=rel2/config.mk \
    LAYOUT_INPUTS="flow/global_place_spares.tcl flow/spares.tcl" \
    RTL_FILES="$(ECO_RTL_FILES)"

.PHONY: rel2-synth rel2-floorplan rel2-place rel2-cts rel2-route rel2-gds rel2-clock-report
rel2-synth rel2-floorplan rel2-place rel2-cts rel2-route rel2-gds rel2-clock-report: rel2-%: $(ECO_SRC)/.applied
	@$(MAKE) --no-print-directory $* $(REL2)

# Own checks, hand-off views and sign-off

REL2_CHECKS_DIR ?= build/rel2/checks
REL2_HANDOFF_DIR ?= build/rel2/handoff
REL2_SIGNOFF = signoff run signoff/cva_rel2.toml

# The own checks read release 2.0's results folder and the patched RTL, and add the
# checks of the spares and of the abstract against release 1.1's
REL2_OWN = FLOW_DIR=$(REL2_DIR) CHECKS_DIR=$(REL2_CHECKS_DIR) XCHECK_DIR=$(REL2_CHECKS_DIR)/xcheck \
    XCHECK_RTL="$(ECO_RTL_FILES)" FLOORPLAN_SETTINGS="flow/config.mk rel2/config.mk" \
    OWN_CHECKS_EXTRA="check-spare-cells check-lef-match" HANDOFF_DIR=$(REL2_HANDOFF_DIR)

.PHONY: rel2-handoff rel2-own-checks rel2-own-checks-bad rel2-check-views rel2-bench-final rel2-signoff
rel2-handoff: rel2-gds
	@$(MAKE) --no-print-directory handoff $(REL2) HANDOFF_DIR=$(REL2_HANDOFF_DIR)

# The abstract check compares with release 1.1's built LEF, so release 1.1's views
# are written first
rel2-own-checks: rel2-handoff eco-handoff
	@$(MAKE) --no-print-directory own-checks $(REL2) $(REL2_OWN)

rel2-own-checks-bad: rel2-handoff eco-handoff
	@$(MAKE) --no-print-directory own-checks-bad check-spare-cells-bad check-lef-match-bad $(REL2) $(REL2_OWN)

rel2-check-views: rel2-handoff
	@$(MAKE) --no-print-directory check-views $(REL2) HANDOFF_DIR=$(REL2_HANDOFF_DIR)

# The bench, every run of it, on release 2.0's final netlist
rel2-bench-final: rel2-gds
	@$(MAKE) --no-print-directory eco-bench ECO_BENCH_NETLIST=$(REL2_RESULTS)/6_final.v ECO_BENCH_DIR=build/rel2/tb-final

# Releases 1.0.1 and 1.1 rebuilt from this checkout, against the final DEF checksums
# of their records
RELEASE_1_0_1_DEF_MD5 = b3bd092f72440744a48ea4c1144b32d4
RELEASE_1_1_DEF_MD5 = aca6d325d5d3b930ecea8cef55ae5ea2

# Compare a DEF's checksum: $(1) release, $(2) DEF, $(3) expected checksum
define release_checksum
	@sum=$$(md5sum < $(2) | cut -d ' ' -f 1); \
	if [ "$$sum" = "$(3)" ]; then echo "release-checksums: release $(1) $(2) $$sum, as recorded"; \
	else echo "release-checksums: release $(1) $(2) $$sum, recorded $(3)"; exit 1; fi
endef

.PHONY: release-checksums release-checksums-bad
release-checksums: gds eco-layout
	$(call release_checksum,1.0.1,$(RESULTS)/6_final.def,$(RELEASE_1_0_1_DEF_MD5))
	$(call release_checksum,1.1,$(ECO_RESULTS)/6_final.def,$(RELEASE_1_1_DEF_MD5))

# Show the comparison failing on release 1.0.1's DEF held to release 1.1's checksum
release-checksums-bad: gds
	$(call expect_failure,release-checksums-bad,$(MAKE) --no-print-directory release-checksum-swapped,the swapped checksums)

.PHONY: release-checksum-swapped
release-checksum-swapped:
	$(call release_checksum,1.0.1,$(RESULTS)/6_final.def,$(RELEASE_1_1_DEF_MD5))

# The final layout with its spare groups marked, for the run record
REL2_PICTURE = runs/pictures/cva_rel2_spares.svg

.PHONY: rel2-picture
rel2-picture: rel2-gds scripts/spare_picture.py
	python3 scripts/spare_picture.py --def $(REL2_RESULTS)/6_final.def --out $(REL2_PICTURE) \
	    --title "release 2.0 with its spare groups (scripts/spare_picture.py on the final DEF of commit $$(git rev-parse --short HEAD))"

# Sign off release 2.0: the checksum run of the earlier releases, sign-off's run of
# its configuration, the clock report (latency, skew and clock wire by layer), the
# own checks with the spare and abstract checks, the views against flat timing and
# the bench on the final netlist. Every verdict is printed before the target fails.
rel2-signoff: release-checksums rel2-handoff
	@status=0; \
	$(REL2_SIGNOFF) || status=1; \
	$(call run_targets,rel2-signoff,rel2-clock-report rel2-own-checks rel2-check-views rel2-bench-final); \
	exit $$status

# Release 2.0's flow through placement with its spares, the checks of the placed
# design, the equivalence proof of the placed netlist and its failing run on one
# changed gate, and the early sign-off
.PHONY: ci-rel2
ci-rel2: $(ECO_SRC)/.applied
	@$(MAKE) --no-print-directory ci-flow equiv equiv-bad drop-spares-bad ci-early check-floorplan-bad $(REL2) EQUIV_SPARES=1 \
	    FLOORPLAN_SETTINGS="flow/config.mk rel2/config.mk" CI_SIGNOFF="signoff run signoff/cva_rel2.toml"
