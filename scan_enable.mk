# Scan enable from shift to capture

# Tester window after the last shift edge, in ns
# Both sign-off modes hold scan_en, so this check alone times its change. The
# minimum keeps 0.6 ns over the largest hold need measured (0.40 ns, release 2.0.2
# at SS), and the maximum is half the shift period.
SCAN_EN_MIN_NS ?= 1.0
SCAN_EN_MAX_NS ?= 5.0

# Layout, constraints and parasitics
# The check reads the final netlist of FLOW_DIR's results, the shift constraints of
# CONSTRAINTS_DIR and one SPEF a corner, with % for the corner's name.
SCAN_ENABLE_RELEASE ?= flow
SCAN_ENABLE_DIR ?= build/scan-enable/$(SCAN_ENABLE_RELEASE)
SCAN_ENABLE_NETLIST ?= $(RESULTS)/6_final.v
SCAN_ENABLE_SDC ?= $(CONSTRAINTS_DIR)/cva_shift.sdc
SCAN_ENABLE_SPEF ?= $(HANDOFF_DIR)/cva_%.spef
SCAN_ENABLE_THREADS ?= 4

# Each corner is timed in a session of its own, because with both loaded the fast
# corner would take the slow corner's delays.
SCAN_ENABLE_CHECK = python3 scripts/check_scan_enable.py --shell "$(LAYOUT_SHELL)" --platform $(PLATFORM_DIR) \
    --sdc $(SCAN_ENABLE_SDC) --spef '$(SCAN_ENABLE_SPEF)' --max-ns $(SCAN_EN_MAX_NS)

.PHONY: check-scan-enable check-scan-enable-bad
check-scan-enable check-scan-enable-bad: THREADS = $(SCAN_ENABLE_THREADS)

check-scan-enable: scripts/check_scan_enable.py scripts/scan_enable_session.tcl scripts/timed_layout.tcl
	$(SCAN_ENABLE_CHECK) --netlist $(SCAN_ENABLE_NETLIST) --min-ns $(SCAN_EN_MIN_NS) --out $(SCAN_ENABLE_DIR)/final

# Failing runs
# Run the check, which must fail and name the reason: $(1) run, $(2) options,
# $(3) pattern of the reason, $(4) bad input. A run that passes or fails for
# another reason sets status to 1.
SCAN_ENABLE_BAD = $(SCAN_ENABLE_DIR)/bad
define scan_enable_failure
if $(SCAN_ENABLE_CHECK) $(2) --out $(SCAN_ENABLE_BAD)/$(1) > $(SCAN_ENABLE_BAD)/$(1).txt 2>&1; then \
    echo "check-scan-enable-bad: the check passed $(4)"; status=1; \
elif grep -Eq '$(3)' $(SCAN_ENABLE_BAD)/$(1).txt; then \
    echo "check-scan-enable-bad: the check failed on $(4), as it must:"; \
    grep -E '^check_scan_enable: (FAIL|  )' $(SCAN_ENABLE_BAD)/$(1).txt | sed 's/^/    /'; \
else \
    echo "check-scan-enable-bad: the check failed on $(4), but not for the reason expected:"; \
    tail -5 $(SCAN_ENABLE_BAD)/$(1).txt | sed 's/^/    /'; status=1; \
fi
endef

# How far below the measured hold need the short minimum delay lies, in ns
SCAN_EN_SHORT_NS ?= 0.025

# Show the check failing on a netlist with one scan flop's enable tied low, and with
# a minimum delay just short of the hold need that a run of the check measures
check-scan-enable-bad: scripts/check_scan_enable.py scripts/scan_enable_session.tcl scripts/timed_layout.tcl tests/cases/scan_enable_tied.sed
	@rm -rf $(SCAN_ENABLE_BAD) && mkdir -p $(SCAN_ENABLE_BAD)
	sed -f tests/cases/scan_enable_tied.sed $(SCAN_ENABLE_NETLIST) > $(SCAN_ENABLE_BAD)/6_final_tied.v
	@if cmp -s $(SCAN_ENABLE_NETLIST) $(SCAN_ENABLE_BAD)/6_final_tied.v; then \
	    echo "check-scan-enable-bad: the tie matched nothing in the netlist"; exit 1; fi
	@status=0; \
	$(call scan_enable_failure,tied,--netlist $(SCAN_ENABLE_BAD)/6_final_tied.v --min-ns $(SCAN_EN_MIN_NS),not reached from scan_en,the netlist with a tied scan enable); \
	echo "check-scan-enable-bad: measuring the hold need at a minimum delay of $(SCAN_EN_MIN_NS) ns"; \
	$(SCAN_ENABLE_CHECK) --netlist $(SCAN_ENABLE_NETLIST) --min-ns $(SCAN_EN_MIN_NS) --out $(SCAN_ENABLE_BAD)/need \
	    > $(SCAN_ENABLE_BAD)/need.txt 2>&1; \
	need=$$(awk '$$1 == "hold_need_ns" { print $$3 }' $(SCAN_ENABLE_BAD)/need/summary.txt 2>/dev/null | sort -g | tail -1); \
	short=$$(awk -v need="$$need" -v step=$(SCAN_EN_SHORT_NS) 'BEGIN { if (need != "" && need - step >= 0) printf "%.3f", need - step }'); \
	if [ -z "$$short" ]; then \
	    echo "check-scan-enable-bad: no minimum delay short of the hold need '$$need' ns"; tail -5 $(SCAN_ENABLE_BAD)/need.txt; status=1; \
	else \
	    echo "check-scan-enable-bad: hold need $$need ns, so a minimum delay of $$short ns"; \
	    $(call scan_enable_failure,short,--netlist $(SCAN_ENABLE_NETLIST) --min-ns $$short,early side slack -,a minimum delay of $$short ns); \
	fi; \
	if [ $$status -eq 0 ]; then echo "check-scan-enable-bad: both bad inputs failed"; else echo "check-scan-enable-bad: FAIL"; fi; \
	exit $$status

# Releases 2.0.2 and 3.0
# Each reads sign-off's own extraction of its final layout where a sign-off run
# has left one, and the release's hand-off parasitics otherwise.
scan_enable_spef = $(if $(wildcard $(1)/parasitics/SS.spef),$(1)/parasitics/%.spef,$(2)/cva_%.spef)
REL202_SCAN_ENABLE_SPEF ?= $(call scan_enable_spef,$(REL201_SIGNOFF_DIR),$(REL201_HANDOFF_DIR))
REL3_SCAN_ENABLE_SPEF ?= $(call scan_enable_spef,$(REL3_SIGNOFF_DIR),$(REL3_HANDOFF_DIR))
REL202_SCAN_ENABLE = FLOW_DIR=$(REL201_DIR) CONSTRAINTS_DIR=constraints SCAN_ENABLE_RELEASE=rel202 \
    SCAN_ENABLE_SPEF=$(REL202_SCAN_ENABLE_SPEF)
REL3_SCAN_ENABLE = FLOW_DIR=$(REL3_DIR) CONSTRAINTS_DIR=$(REL3_CONSTRAINTS) SCAN_ENABLE_RELEASE=rel3 \
    SCAN_ENABLE_SPEF=$(REL3_SCAN_ENABLE_SPEF)

.PHONY: rel202-check-scan-enable rel202-check-scan-enable-bad rel3-check-scan-enable rel3-check-scan-enable-bad
rel202-check-scan-enable rel202-check-scan-enable-bad: rel202-%:
	@$(MAKE) --no-print-directory $* $(REL202_SCAN_ENABLE)

rel3-check-scan-enable rel3-check-scan-enable-bad: rel3-%:
	@$(MAKE) --no-print-directory $* $(REL3_SCAN_ENABLE)
