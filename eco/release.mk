# Own checks, hand-off views and sign-off of release 1.1

ECO_CHECKS_DIR ?= build/eco/checks
ECO_HANDOFF_DIR ?= build/eco/handoff
ECO_SIGNOFF = signoff run signoff/cva_eco.toml

# The own checks read the ECO's results folder and the patched RTL
ECO_OWN = FLOW_DIR=$(ECO_DIR) CHECKS_DIR=$(ECO_CHECKS_DIR) XCHECK_DIR=$(ECO_CHECKS_DIR)/xcheck \
    XCHECK_RTL="$(ECO_RTL_FILES)"

.PHONY: eco-own-checks eco-handoff eco-check-views eco-bench-final eco-picture eco-signoff ci-eco
eco-own-checks: $(ECO_DONE)/gds
	@$(MAKE) --no-print-directory own-checks $(ECO_OWN)

# The views are written from the ECO's database without running the release's layout
ECO_VIEWS = FLOW_DIR=$(ECO_DIR) HANDOFF_DIR=$(ECO_HANDOFF_DIR) HANDOFF_LAYOUT=

eco-handoff: $(ECO_DONE)/gds
	@$(MAKE) --no-print-directory handoff $(ECO_VIEWS)

eco-check-views: eco-handoff
	@$(MAKE) --no-print-directory check-views $(ECO_VIEWS)

# The bench, every run of it, on the ECO's final netlist in place of the patched RTL
ECO_BENCH_FINAL_DIR ?= build/eco/tb-final

eco-bench-final: $(ECO_DONE)/gds
	@$(MAKE) --no-print-directory eco-bench ECO_BENCH_NETLIST=$(ECO_RESULTS)/6_final.v ECO_BENCH_DIR=$(ECO_BENCH_FINAL_DIR)

# The layout with the ECO's added and removed cells marked, for the run record
ECO_PICTURE = runs/pictures/cva_eco_1.1.svg

eco-picture: $(ECO_DONE)/gds scripts/eco_picture.py
	@mkdir -p $(dir $(ECO_PICTURE))
	python3 scripts/eco_picture.py --base $(ECO_BASE_RESULTS)/6_final.def --eco $(ECO_RESULTS)/6_final.def \
	    --out $(ECO_PICTURE) --title "release 1.1 ECO on release 1.0.1 (scripts/eco_picture.py on the final DEFs of commit $$(git rev-parse --short HEAD))"

# Sign off release 1.1: sign-off's run of its configuration, the own checks on the
# ECO layout, the views against flat timing and the bench on the final netlist.
# Every verdict is printed before the target fails.
eco-signoff: eco-layout eco-handoff
	@status=0; \
	$(ECO_SIGNOFF) || status=1; \
	$(call run_targets,eco-signoff,eco-own-checks eco-check-views eco-bench-final); \
	exit $$status

# CI: the ECO configuration's locked limits, design and bench on the patched copy
ci-eco: eco-src
	@mkdir -p $(CI_DIR)
	$(ECO_SIGNOFF) --only lock,design,bench --out $(CI_DIR)/eco
