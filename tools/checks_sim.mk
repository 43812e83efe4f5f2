# Four-state check of the control outputs in Poppy

XCHECK_DIR = build/checks/xcheck
XCHECK_CELLS = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
XCHECK_FLAGS = --top xcheck_tb --timescale 1ns/1ps --threads 1 --build-threads 2 --seed 1
XCHECK_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: check-xcheck check-xcheck-bad

# Run the harness on a list of RTL files: $(1) folder, $(2) RTL files
define xcheck_run
	@mkdir -p $(1)
	@( ls models/*.v; echo "-v $(XCHECK_CELLS)"; for file in $(2); do echo $$file; done; echo tests/xcheck_tb.sv ) > $(1)/files.f
	@echo "check-xcheck: simulating $(words $(2)) RTL files from $(dir $(firstword $(2))) in four states"
	@poppy sim -f $(1)/files.f $(XCHECK_FLAGS) > $(1)/xcheck.log 2>&1; code=$$?; \
	grep -E '^(xcheck|XCHECK)' $(1)/xcheck.log; \
	if [ $$code -eq 0 ] && grep -qx 'XCHECK PASS' $(1)/xcheck.log && ! grep -q 'XCHECK FAIL' $(1)/xcheck.log; then \
		echo "check-xcheck: pass"; \
	else \
		echo "check-xcheck: FAIL (exit $$code, $$(grep -m 1 -E 'ERROR|Error|XCHECK FAIL' $(1)/xcheck.log))"; exit 1; \
	fi
endef

check-xcheck: tests/xcheck_tb.sv $(XCHECK_RTL)
	$(call xcheck_run,$(XCHECK_DIR)/rtl,$(XCHECK_RTL))

# Show the check failing on RTL whose write response valid register has no reset
check-xcheck-bad: tests/xcheck_tb.sv tests/cases/xcheck_no_reset.patch $(XCHECK_RTL)
	@rm -rf $(XCHECK_DIR)/bad && mkdir -p $(XCHECK_DIR)/bad/rtl
	cp $(XCHECK_RTL) $(XCHECK_DIR)/bad/rtl/
	patch -s -p1 -d $(XCHECK_DIR)/bad < tests/cases/xcheck_no_reset.patch
	@if $(MAKE) --no-print-directory xcheck-bad-run; then \
		echo "check-xcheck-bad: the check passed the RTL without the reset"; exit 1; \
	elif ! grep -q '^xcheck: axil_bvalid unknown' $(XCHECK_DIR)/bad/xcheck.log; then \
		echo "check-xcheck-bad: the check failed, but not on axil_bvalid"; exit 1; \
	else \
		echo "check-xcheck-bad: the check failed on the RTL without the reset, as it must"; \
	fi

.PHONY: xcheck-bad-run
xcheck-bad-run:
	$(call xcheck_run,$(XCHECK_DIR)/bad,$(addprefix $(XCHECK_DIR)/bad/,$(XCHECK_RTL)))
