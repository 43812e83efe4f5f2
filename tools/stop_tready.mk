# qry_tready around a stop, cycle by cycle in Poppy

STOP_TREADY_DIR = build/checks-stop-tready
STOP_TREADY_SRC ?= build/rel201/src
STOP_TREADY_CELLS = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
STOP_TREADY_FLAGS = --top stop_tready_tb --timescale 1ns/1ps --threads 1 --build-threads 2 --seed 1
STOP_TREADY_SECONDS = 120

# The ready rule of the copy's release: 2.0.1 for releases 2.0.1 and 3.0, 2.0.3 for
# the repaired copies, whose ready follows ENABLE without the lag. Each rule has a bad
# case of its own.
STOP_TREADY_RULE ?= 2.0.1
STOP_TREADY_BAD_PATCH = $(if $(filter 2.0.3,$(STOP_TREADY_RULE)),tests/cases/stop_tready_bad_203.patch,tests/cases/stop_tready_bad.patch)

# The second patched copy's RTL by its design.json, as paths from the root. The check
# does not make the copy, so that it never rebuilds what other runs read.
STOP_TREADY_RTL ?= $(addprefix $(STOP_TREADY_SRC)/,$(shell python3 -c 'import json, sys; \
	print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(STOP_TREADY_SRC)/design.json 2>/dev/null))
STOP_TREADY_MODELS = $(wildcard $(STOP_TREADY_SRC)/models/*.v)

.PHONY: check-stop-tready check-stop-tready-bad

# Shell steps that run the bench and give its verdict: $(1) folder, $(2) RTL files
define stop_tready_run
if [ -z "$(strip $(2))" ] || [ -z "$(STOP_TREADY_MODELS)" ]; then \
	echo "check-stop-tready: FAIL (no RTL or memory models in $(STOP_TREADY_SRC); make rel201-src first)"; exit 1; \
fi; \
mkdir -p $(1); \
( for file in $(STOP_TREADY_MODELS); do echo $$file; done; echo "-v $(STOP_TREADY_CELLS)"; \
  for file in $(2); do echo $$file; done; echo tests/stop_tready_tb.sv ) > $(1)/files.f; \
echo "check-stop-tready: simulating $(lastword $(2)) and its models ($(1)/files.f)"; \
start=$$(date +%s.%N); \
timeout $(STOP_TREADY_SECONDS) poppy sim -f $(1)/files.f $(STOP_TREADY_FLAGS) +rule=$(STOP_TREADY_RULE) > $(1)/stop_tready.log 2>&1; code=$$?; \
grep -E '^stop_tready: (core_clk|a dropped|CTRL [0-9] written|flag |[0-9]+ trials|ERROR|stopping)|^STOP_TREADY' $(1)/stop_tready.log; \
echo "check-stop-tready: $$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }") s"; \
if [ $$code -eq 0 ] && grep -qx 'STOP_TREADY PASS' $(1)/stop_tready.log && ! grep -q 'STOP_TREADY FAIL' $(1)/stop_tready.log; then \
	echo "check-stop-tready: pass"; \
else \
	echo "check-stop-tready: FAIL (exit $$code, $$(grep -m 1 '^STOP_TREADY FAIL' $(1)/stop_tready.log || grep -m 1 -E 'ERROR|Error' $(1)/stop_tready.log))"; exit 1; \
fi
endef

check-stop-tready: tests/stop_tready_tb.sv
	@$(call stop_tready_run,$(STOP_TREADY_DIR)/rtl,$(STOP_TREADY_RTL))

# Show the check failing, at a named cycle, on RTL whose stream input ignores the flag
STOP_TREADY_BAD = $(STOP_TREADY_DIR)/bad

check-stop-tready-bad: tests/stop_tready_tb.sv $(STOP_TREADY_BAD_PATCH)
	@rm -rf $(STOP_TREADY_BAD) && mkdir -p $(STOP_TREADY_BAD)/rtl
	cp $(STOP_TREADY_RTL) $(STOP_TREADY_BAD)/rtl/
	patch -s -p1 --fuzz=0 --batch -d $(STOP_TREADY_BAD) < $(STOP_TREADY_BAD_PATCH)
	@if ( $(call stop_tready_run,$(STOP_TREADY_BAD),$(addprefix $(STOP_TREADY_BAD)/rtl/,$(notdir $(STOP_TREADY_RTL)))) ); then \
		echo "check-stop-tready-bad: the check passed the RTL whose flag does not refuse the anchor block"; exit 1; \
	elif ! grep -q -E '^STOP_TREADY FAIL cycle [0-9]+: qry_tready' $(STOP_TREADY_BAD)/stop_tready.log; then \
		echo "check-stop-tready-bad: the check failed, but not on qry_tready at a named cycle"; exit 1; \
	else \
		echo "check-stop-tready-bad: the check failed on the mutant, as it must: $$(grep -m 1 '^STOP_TREADY FAIL' $(STOP_TREADY_BAD)/stop_tready.log)"; \
	fi
