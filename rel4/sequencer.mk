# The sequencer runs: two runs that rel4/sequencer_case.patch adds to the copy's
# bench, on the derivative's copy at 32 lanes and on release 2.0.3's at 16 lanes, and
# the two sequencer mutants of tests/cases/ that they must catch at 32 lanes

REL4_SEQ_DIR ?= build/rel4/sequencer
REL4_SEQ_CASE = rel4/sequencer_case.patch
REL4_SEQ_RUNS = abort_wait head_budget

# Copies with the case after their own patches: $(1) folder, $(2) patches
rel4_seq_copy = ECO_SRC=$(REL4_SEQ_DIR)/$(1)/src ECO_BENCH_DIR=$(REL4_SEQ_DIR)/$(1)/tb \
	ECO_PATCHES="$(2) $(REL4_SEQ_CASE)"
REL4_SEQ_32 = $(call rel4_seq_copy,lanes32,$(REL4_PATCHES))
REL4_SEQ_16 = $(call rel4_seq_copy,lanes16,$(REL203_PATCHES))

# Each mutant, built into the derivative's copy, with the runs that must fail on it and
# the words that each log must hold
REL4_SEQ_MUTANTS = credit_key_late discard_not_ready
REL4_SEQ_BAD_credit_key_late = head_budget:20487.cycles.a.head.scaled.to.32.lanes,.over.the.budget.of.20486
REL4_SEQ_BAD_discard_not_ready = abort_wait:started.in.the.half.of.aborted.tile \
	abort_wait:STATUS.IDLE.reads.0.during.the.drop

.PHONY: rel4-sequencer rel4-sequencer-bad rel4-sequencer-runs rel4-sequencer-mutant-runs

rel4-sequencer:
	@status=0; \
	echo "rel4-sequencer: the sequencer runs at 32 lanes"; \
	$(MAKE) --no-print-directory rel4-sequencer-runs $(REL4_SEQ_32) || status=1; \
	echo "rel4-sequencer: the sequencer runs at 16 lanes"; \
	$(MAKE) --no-print-directory rel4-sequencer-runs $(REL4_SEQ_16) || status=1; \
	if [ $$status -eq 0 ]; then echo "rel4-sequencer: PASS"; else echo "rel4-sequencer: FAIL"; fi; \
	exit $$status

rel4-sequencer-bad:
	@status=0; \
	for mutant in $(REL4_SEQ_MUTANTS); do \
		echo "rel4-sequencer-bad: $$mutant at 32 lanes"; \
		$(MAKE) --no-print-directory rel4-sequencer-mutant-runs REL4_SEQ_MUTANT=$$mutant \
			$(call rel4_seq_copy,$$mutant,$(REL4_PATCHES) tests/cases/$$mutant.patch) || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "rel4-sequencer-bad: PASS, every mutant failed"; \
	else echo "rel4-sequencer-bad: FAIL"; fi; \
	exit $$status

# The runs from the zero start and from a random start
rel4-sequencer-runs: BENCH_DIR = $(ECO_BENCH_DIR)
rel4-sequencer-runs: BENCH_JSON = printf '%s\n' $(addprefix +test=,$(REL4_SEQ_RUNS))
rel4-sequencer-runs: $(ECO_BENCH_DIR)/cva_tb
	@status=0; \
	$(BENCH_RUN_BOTH_STARTS); \
	exit $$status

rel4-sequencer-mutant-runs: $(ECO_BENCH_DIR)/cva_tb
	$(call expect_bench_failures,rel4-sequencer-bad,$(ECO_BENCH_DIR),$(REL4_SEQ_BAD_$(REL4_SEQ_MUTANT)),$(REL4_SEQ_MUTANT) at 32 lanes)
