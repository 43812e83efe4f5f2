# Own checks, hand-off views and sign-off of release 1.1

ECO_CHECKS_DIR ?= build/eco/checks
ECO_HANDOFF_DIR ?= build/eco/handoff
ECO_SIGNOFF = signoff run signoff/cva_eco.toml

# The own checks read the ECO's results folder and the patched RTL
ECO_OWN = FLOW_DIR=$(ECO_DIR) CHECKS_DIR=$(ECO_CHECKS_DIR) XCHECK_DIR=$(ECO_CHECKS_DIR)/xcheck \
    XCHECK_RTL="$(ECO_RTL_FILES)"

.PHONY: eco-own-checks eco-handoff eco-check-views eco-signoff ci-eco
eco-own-checks: $(ECO_DONE)/gds
	@$(MAKE) --no-print-directory own-checks $(ECO_OWN)

# The views are written from the ECO's database without running the release's layout
ECO_VIEWS = FLOW_DIR=$(ECO_DIR) HANDOFF_DIR=$(ECO_HANDOFF_DIR) HANDOFF_LAYOUT=

eco-handoff: $(ECO_DONE)/gds
	@$(MAKE) --no-print-directory handoff $(ECO_VIEWS)

eco-check-views: eco-handoff
	@$(MAKE) --no-print-directory check-views $(ECO_VIEWS)

# Sign off both releases, each with its own checks, and print every verdict before failing
eco-signoff: eco-layout eco-handoff
	@status=0; \
	$(ECO_SIGNOFF) || status=1; \
	$(MAKE) --no-print-directory eco-own-checks || status=1; \
	exit $$status

# CI: the ECO configuration's locked limits, design and bench on the patched copy
ci-eco: eco-src
	@mkdir -p $(CI_DIR)
	$(ECO_SIGNOFF) --only lock,design,bench --out $(CI_DIR)/eco
