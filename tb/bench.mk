# Testbench runs in Verilator

BENCH_DIR ?= build/tb/verilator
BENCH_JOBS ?= 2
BENCH_PERIOD_NS ?= 1.25
BENCH_CELLS ?= /opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# sources and runs come from design.json
BENCH_JSON = python3 -c 'import json, sys; d = json.load(open("design.json")); print("\n".join($(1)))'
BENCH_RTL := $(shell $(call BENCH_JSON,d["files"]))
BENCH_TB := $(shell $(call BENCH_JSON,d["bench"]["files"]))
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
