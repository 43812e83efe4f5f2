# Testbench runs in Verilator

BENCH_DIR ?= build/tb/verilator
BENCH_JOBS ?= 2
BENCH_PERIOD_NS ?= 1.25
BENCH_CELLS ?= /opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# The clock gate check is bound inside the design, which the sign-off bench of design.json
# must not do, so it joins the bench here alone.
BENCH_CHECKS = tb/cva_gate_check.sv

# sources and runs come from design.json
BENCH_JSON = python3 -c 'import json, sys; d = json.load(open("design.json")); print("\n".join($(1)))'
BENCH_RTL := $(shell $(call BENCH_JSON,d["files"]))
BENCH_TB := $(shell $(call BENCH_JSON,d["bench"]["files"])) $(BENCH_CHECKS)
BENCH_MODELS := $(wildcard models/*.v)

BENCH_FLAGS = --binary --timing -j $(BENCH_JOBS) --top-module cva_tb --timescale 1ns/1ps --x-initial unique \
	-Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD

comma := ,

.PHONY: bench bench-build bench-random

bench-build: $(BENCH_DIR)/cva_tb

$(BENCH_DIR)/cva_tb: $(BENCH_RTL) $(BENCH_TB) $(BENCH_MODELS) design.json
	mkdir -p $(BENCH_DIR)
	verilator $(BENCH_FLAGS) -Mdir $(BENCH_DIR)/obj -o ../cva_tb \
		$(BENCH_MODELS) -v $(BENCH_CELLS) $(BENCH_RTL) $(BENCH_TB)

# Run every plusarg set of design.json after the given start options; each must end in BENCH PASS
BENCH_RUN_ALL = \
	status=0; \
	$(call BENCH_JSON,d["bench"]["plusargs"]) > $(BENCH_DIR)/plusargs.txt; \
	while read -r args; do \
		name=$$(echo "$$args" | tr -d '+' | tr ' ' ',')$(2); \
		start=$$(date +%s.%N); \
		$(BENCH_DIR)/cva_tb $(1) $$args +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$$name.log 2>&1; \
		end=$$(date +%s.%N); \
		last=$$(grep -v '^- ' $(BENCH_DIR)/$$name.log | tail -n 1); \
		seconds=$$(awk "BEGIN { printf \"%.1f\", $$end - $$start }"); \
		if [ "$$last" = "BENCH PASS" ]; then \
			echo "pass  $$name  $${seconds} s"; \
		else \
			echo "FAIL  $$name  $${seconds} s  ($$last)"; \
			status=1; \
		fi; \
	done < $(BENCH_DIR)/plusargs.txt; \
	exit $$status

bench: $(BENCH_DIR)/cva_tb
	@$(call BENCH_RUN_ALL,,)

# the same runs with every register and memory of the design started at random, one start a seed
BENCH_SEEDS ?= 1 2
bench-random: $(BENCH_DIR)/cva_tb
	@status=0; \
	for seed in $(BENCH_SEEDS); do \
		( $(call BENCH_RUN_ALL,+verilator+rand+reset+2 +verilator+seed+$$seed,$(comma)random=$$seed) ) || status=1; \
	done; \
	exit $$status

# Show the bench failing on mutants of the RTL that it once missed. Each entry names a patch
# in tests/cases/, the run that must fail on it and the words that its log must hold.
BENCH_MUTANT_DIR = $(BENCH_DIR)/mutants
BENCH_MUTANTS = gate_test_enable:core_reset:gated.clock.pulsed.while.its.enable.was.low \
	unit_depth_exponent:edges:request.*expected

.PHONY: bench-mutants-bad
bench-mutants-bad: $(BENCH_TB) $(BENCH_MODELS) $(BENCH_RTL) $(foreach entry,$(BENCH_MUTANTS),tests/cases/$(firstword $(subst :, ,$(entry))).patch)
	@status=0; \
	for entry in $(BENCH_MUTANTS); do \
		name=$${entry%%:*}; rest=$${entry#*:}; run=$${rest%%:*}; words=$${rest#*:}; \
		folder=$(BENCH_MUTANT_DIR)/$$name; \
		rm -rf $$folder && mkdir -p $$folder && cp -r rtl $$folder/rtl; \
		patch -s -p1 -d $$folder < tests/cases/$$name.patch || { status=1; continue; }; \
		echo "bench-mutants-bad: building the bench on $$name"; \
		if ! verilator $(BENCH_FLAGS) -Mdir $$folder/obj -o ../cva_tb $(BENCH_MODELS) -v $(BENCH_CELLS) \
			$(addprefix $$folder/,$(BENCH_RTL)) $(BENCH_TB) > $$folder/build.log 2>&1; then \
			echo "bench-mutants-bad: the bench did not build on $$name"; status=1; continue; \
		fi; \
		$$folder/cva_tb +test=$$run +seed=1 +period_ns=$(BENCH_PERIOD_NS) > $$folder/$$run.log 2>&1; \
		last=$$(grep -v '^- ' $$folder/$$run.log | tail -n 1); \
		if [ "$$last" = "BENCH PASS" ]; then \
			echo "bench-mutants-bad: $$run passed on $$name"; status=1; \
		elif ! grep -q -E "$$words" $$folder/$$run.log; then \
			echo "bench-mutants-bad: $$run failed on $$name, but not with '$$words'"; status=1; \
		else \
			echo "bench-mutants-bad: $$run failed on $$name, as it must: $$(grep -m 1 -E "$$words" $$folder/$$run.log)"; \
		fi; \
	done; \
	exit $$status
