# Release 4.0: the survivors of sign-off's mutant draw at 32 lanes

REL4_SURVIVOR_DIR ?= build/rel4/survivors

# Score banks: the derivative's bench with the access check of the score banks
REL4_BANK_CHECKS = $(BENCH_CHECKS) rel4/cva_sbank_check.sv
REL4_BANK_BENCH = ECO_BENCH_DIR=$(REL4_SURVIVOR_DIR)/tb BENCH_CHECKS="$(REL4_BANK_CHECKS)"

# The bank mutant: the derivative's copy with its patch applied last
REL4_BANK_MUTANT = sbank_enable_bank3
REL4_BANK_MUTANT_DIR = $(REL4_SURVIVOR_DIR)/$(REL4_BANK_MUTANT)
REL4_BANK_MUTANT_COPY = ECO_SRC=$(REL4_BANK_MUTANT_DIR)/src \
	ECO_PATCHES="$(REL4_PATCHES) tests/cases/$(REL4_BANK_MUTANT).patch" \
	ECO_BENCH_DIR=$(REL4_BANK_MUTANT_DIR)/tb BENCH_CHECKS="$(REL4_BANK_CHECKS)"

# Every run of the copy's design.json must fail on the mutant with the check's words
REL4_BANK_RUNS = workload stalls stop level toggle edges heads malformed calib core_reset cfg_reset resets
REL4_BANK_WORDS = g_score_bank.3..u_sbank.u_macro.u_sbank_check:.address.[0-9]+.read.again
REL4_BANK_BAD = $(foreach run,$(REL4_BANK_RUNS),$(run):$(REL4_BANK_WORDS))

# U sum: proved on the projection unit of the derivative's copy, with the miter that
# compares each output where it is taken. The miter is the locked one with the U sum's
# invariants in place of the V sum's, patched into a copy so that the rest of it
# cannot drift from the locked file.
REL4_PROOF_SECONDS ?= 600
REL4_MITER = $(REL4_SURVIVOR_DIR)/cva_project_sum_u_miter.sv
REL4_PROOF_MITER = $(REL4_MITER) rel4/sum_u_proof.sby
REL4_PROOF_SOURCES = $(REL4_PROOF_MITER) tb/proof_cells.sv scripts/mutant_miter.py scripts/prove_mutant.sh

$(REL4_MITER): tb/cva_project_observe_miter.sv rel4/sum_u_miter.patch
	@rm -rf $(@D)/miter && mkdir -p $(@D)/miter/tb
	cp tb/cva_project_observe_miter.sv $(@D)/miter/tb/
	patch -s -p1 --fuzz=0 --batch -d $(@D)/miter < rel4/sum_u_miter.patch
	mv $(@D)/miter/tb/cva_project_observe_miter.sv $@
	rm -rf $(@D)/miter
REL4_PROOF = sum_u_phase_only
REL4_PROOF_BAD = sum_u_every_cycle

# Registers that may differ between the copies, each with its invariant in the miter
REL4_PROOF_APART = sum_u partial_low partial_high full u_in_range u_value test_pass test_u test_v \
	capture_found capture_camera capture_u capture_v back_u back_v scaled_x scaled_y \
	clamp_x0 clamp_x1 clamp_y0 clamp_step clamp_fx clamp_fy clamp_zero \
	pixel pixel_fx pixel_fy pixel_zero address address_descriptor

# $(1) patch name, $(2) expected verdict
rel4_prove = PROVE_RTL=$(REL4_SRC)/rtl MITER_APART="$(REL4_PROOF_APART)" scripts/prove_mutant.sh \
	tests/cases/$(1).patch $(2) $(REL4_SURVIVOR_DIR)/proof/$(1) $(REL4_PROOF_SECONDS) $(REL4_PROOF_MITER)

.PHONY: rel4-survivors rel4-survivors-bad rel4-bank-check rel4-bank-check-bad rel4-bank-runs rel4-bank-mutant-runs \
	rel4-sum-u-proof rel4-sum-u-proof-bad

rel4-survivors:
	@status=0; \
	$(MAKE) --no-print-directory rel4-bank-check || status=1; \
	$(MAKE) --no-print-directory rel4-sum-u-proof || status=1; \
	if [ $$status -eq 0 ]; then echo "rel4-survivors: PASS"; else echo "rel4-survivors: FAIL"; fi; \
	exit $$status

rel4-survivors-bad:
	@status=0; \
	$(MAKE) --no-print-directory rel4-bank-check-bad || status=1; \
	$(MAKE) --no-print-directory rel4-sum-u-proof-bad || status=1; \
	if [ $$status -eq 0 ]; then echo "rel4-survivors-bad: PASS, every mutant failed"; else echo "rel4-survivors-bad: FAIL"; fi; \
	exit $$status

# Run the copy's runs with the check, from the zero start and from a random start
rel4-bank-check:
	@$(MAKE) --no-print-directory rel4-bank-runs $(REL4_COPY) $(REL4_BANK_BENCH)

rel4-bank-runs: BENCH_DIR = $(ECO_BENCH_DIR)
rel4-bank-runs: BENCH_JSON = python3 -c 'import json, sys; d = json.load(open("$(ECO_SRC)/design.json")); print("\n".join($(1)))'
rel4-bank-runs: $(ECO_BENCH_DIR)/cva_tb
	@echo "rel4-bank-check: the copy's runs with the score bank check"
	@status=0; \
	$(BENCH_RUN_BOTH_STARTS); \
	exit $$status

# Build the bench on the mutant's copy and expect every run to fail
rel4-bank-check-bad:
	@$(MAKE) --no-print-directory rel4-bank-mutant-runs $(REL4_BANK_MUTANT_COPY)

rel4-bank-mutant-runs: $(ECO_BENCH_DIR)/cva_tb
	$(call expect_bench_failures,rel4-bank-check-bad,$(ECO_BENCH_DIR),$(REL4_BANK_BAD),$(REL4_BANK_MUTANT))

rel4-sum-u-proof: $(REL4_SRC)/.applied $(REL4_PROOF_SOURCES) tests/cases/$(REL4_PROOF).patch
	@$(call rel4_prove,$(REL4_PROOF),PASS)

rel4-sum-u-proof-bad: $(REL4_SRC)/.applied $(REL4_PROOF_SOURCES) tests/cases/$(REL4_PROOF_BAD).patch
	@$(call rel4_prove,$(REL4_PROOF_BAD),FAIL)
