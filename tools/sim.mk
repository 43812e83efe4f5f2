# Testbench runs in Poppy

SIM_DIR ?= build/tb/poppy
SIM_SEEDS ?= 1 2 3
SIM_RESET_RUNS ?= core_reset cfg_reset resets
SIM_PERIOD_NS ?= 1.25
SIM_CELLS ?= /opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_FLAGS = --top cva_tb --timescale 1ns/1ps --threads 1 --build-threads 2

SIM_JSON = python3 -c 'import json; d = json.load(open("design.json")); print("\n".join($(1)))'

.PHONY: sim-bench sim-random

# the bench's own checks from tb/bench.mk
SIM_CHECKS ?= $(BENCH_CHECKS)

$(SIM_DIR)/files.f: design.json $(wildcard models/*.v) $(SIM_CHECKS)
	mkdir -p $(SIM_DIR)
	( ls models/*.v; echo "-v $(SIM_CELLS)"; $(call SIM_JSON,d["files"] + d["bench"]["files"]); \
	  for check in $(SIM_CHECKS); do echo $$check; done ) > $@

# A run passes when poppy exits 0 and the bench printed BENCH PASS and no BENCH FAIL
SIM_VERDICT = \
	if [ $$code -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
		echo "pass  $$name"; \
	else \
		echo "FAIL  $$name  (exit $$code, $$(grep -m 1 -E 'ERROR|BENCH FAIL' $$log))"; \
		status=1; \
	fi

# every run of design.json, in four states
sim-bench: $(SIM_DIR)/files.f
	@status=0; \
	$(call SIM_JSON,d["bench"]["plusargs"]) > $(SIM_DIR)/plusargs.txt; \
	while read -r args; do \
		name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
		log=$(SIM_DIR)/$$name.log; \
		poppy sim -f $< $(SIM_FLAGS) --seed 1 $$args +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
		code=$$?; \
		$(SIM_VERDICT); \
	done < $(SIM_DIR)/plusargs.txt; \
	exit $$status

# the reset runs with the design in two states from a random start, one start a seed
sim-random: $(SIM_DIR)/files.f
	@status=0; \
	for run in $(SIM_RESET_RUNS); do \
		for seed in $(SIM_SEEDS); do \
			name=$$run,random=$$seed; \
			log=$(SIM_DIR)/$$name.log; \
			poppy sim -f $< $(SIM_FLAGS) --seed $$seed --two-state=random:$$seed --two-state-module cva \
				+test=$$run +seed=$$seed +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
			code=$$?; \
			$(SIM_VERDICT); \
		done; \
	done; \
	exit $$status
