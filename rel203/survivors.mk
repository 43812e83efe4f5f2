# Releases 2.0.3 and 3.0.1: the survivor of sign-off's mutant draw on the repaired copy

REL203_SURVIVOR_DIR ?= build/rel203/survivors

# The frame flag check joins the bench, and the copy's bench gets the late reset case
REL203_FLAG_CHECKS = $(BENCH_CHECKS) rel203/cva_frame_flag_check.sv
REL203_FLAG_CASE = rel203/frame_reset_case.patch
REL203_FLAG_MUTANT = frame_flag_no_reset

# Copies at 16 and 32 lanes, each with the case after its own patches: $(1) folder, $(2) patches
rel203_flag_copy = ECO_SRC=$(REL203_SURVIVOR_DIR)/$(1)/src ECO_BENCH_DIR=$(REL203_SURVIVOR_DIR)/$(1)/tb \
	ECO_PATCHES="$(2) $(REL203_FLAG_CASE)" BENCH_CHECKS="$(REL203_FLAG_CHECKS)"
REL203_FLAG_16 = $(call rel203_flag_copy,lanes16,$(REL203_PATCHES))
REL203_FLAG_32 = $(call rel203_flag_copy,lanes32,$(REL4_PATCHES))
REL203_FLAG_MUTANT_16 = $(call rel203_flag_copy,mutant16,$(REL203_PATCHES) tests/cases/$(REL203_FLAG_MUTANT).patch)
REL203_FLAG_MUTANT_32 = $(call rel203_flag_copy,mutant32,$(REL4_PATCHES) tests/cases/$(REL203_FLAG_MUTANT).patch)

# The case must fail on the mutant with the check's words
REL203_FLAG_WORDS = u_stream_in.u_frame_flag_check:.still.up.after.the.core.reset.edge.[0-9]+
REL203_FLAG_BAD = frame_reset:$(REL203_FLAG_WORDS)

.PHONY: rel203-survivors rel203-survivors-bad rel203-flag-runs rel203-flag-mutant-runs

rel203-survivors:
	@status=0; \
	echo "rel203-survivors: the frame flag check at 16 lanes"; \
	$(MAKE) --no-print-directory rel203-flag-runs $(REL203_FLAG_16) || status=1; \
	echo "rel203-survivors: the frame flag check at 32 lanes"; \
	$(MAKE) --no-print-directory rel203-flag-runs $(REL203_FLAG_32) || status=1; \
	if [ $$status -eq 0 ]; then echo "rel203-survivors: PASS"; else echo "rel203-survivors: FAIL"; fi; \
	exit $$status

rel203-survivors-bad:
	@status=0; \
	echo "rel203-survivors-bad: $(REL203_FLAG_MUTANT) at 16 lanes"; \
	$(MAKE) --no-print-directory rel203-flag-mutant-runs $(REL203_FLAG_MUTANT_16) LANES_NAME=16 || status=1; \
	echo "rel203-survivors-bad: $(REL203_FLAG_MUTANT) at 32 lanes"; \
	$(MAKE) --no-print-directory rel203-flag-mutant-runs $(REL203_FLAG_MUTANT_32) LANES_NAME=32 || status=1; \
	if [ $$status -eq 0 ]; then echo "rel203-survivors-bad: PASS, the mutant failed at 16 and 32 lanes"; \
	else echo "rel203-survivors-bad: FAIL"; fi; \
	exit $$status

# Run the copy's runs and the case with the check, from the zero start and from a random
# start. The case must also reach a core reset edge with the flag up.
rel203-flag-runs: BENCH_DIR = $(ECO_BENCH_DIR)
rel203-flag-runs: BENCH_JSON = python3 -c 'import json, sys; d = json.load(open("$(ECO_SRC)/design.json")); print("\n".join($(1) + ["+test=frame_reset"]))'
rel203-flag-runs: $(ECO_BENCH_DIR)/cva_tb
	@status=0; \
	$(BENCH_RUN_BOTH_STARTS); \
	for log in $(ECO_BENCH_DIR)/test=frame_reset.log $(ECO_BENCH_DIR)/test=frame_reset,random=1.log; do \
		edges=$$(grep -c 'u_frame_flag_check: up at the core reset edge' $$log); \
		if [ "$$edges" -ge 4 ]; then \
			echo "rel203-flag-runs: $$(basename $$log .log) reached $$edges core reset edges with the flag up"; \
		else \
			echo "rel203-flag-runs: $$(basename $$log .log) reached $$edges core reset edges with the flag up, expected 4"; \
			status=1; \
		fi; \
	done; \
	exit $$status

# Build the bench on the mutant's copy and expect the case to fail
rel203-flag-mutant-runs: $(ECO_BENCH_DIR)/cva_tb
	$(call expect_bench_failures,rel203-survivors-bad,$(ECO_BENCH_DIR),$(REL203_FLAG_BAD),$(REL203_FLAG_MUTANT) at $(LANES_NAME) lanes)
