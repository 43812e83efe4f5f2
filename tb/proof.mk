# Proofs of mutants of the projection unit

PROOF_DIR ?= build/mutant-proof
PROOF_SECONDS ?= 600
PROOF_SOURCES = rtl/cva_project.sv rtl/cva_clock_gate.sv tb/cva_project_miter.sv tb/proof_cells.sv \
	tb/mutant_proof.sby tb/cva_project_observe_miter.sv tb/mutant_observe.sby \
	scripts/mutant_miter.py scripts/prove_mutant.sh

# Mutants that sign-off's bench let survive, each proved to change no output
PROOF_MUTANTS = recip_camera_load row_phase_reset

# A mutant that changes an output, on which the proof must fail
PROOF_BAD = row_phase_anchor

# Mutants that change an output only in cycles where no consumer takes it, each proved
# on the miter that compares every output where it is taken
PROOF_OBSERVED = sum_v_bit19_hold

# A mutant that changes a request, on which that proof must fail
PROOF_OBSERVED_BAD = sum_v_bit19_load

# Registers of the unit that this miter lets differ between the copies
# Each of them has its own invariant in tb/cva_project_observe_miter.sv, and every other
# register is checked to agree in every cycle.
PROOF_APART = sum_v partial_low partial_high full u_in_range u_value test_pass test_u test_v \
	capture_found capture_camera capture_u capture_v back_u back_v scaled_x scaled_y \
	clamp_x0 clamp_x1 clamp_y0 clamp_step clamp_fx clamp_fy clamp_zero \
	pixel pixel_fx pixel_fy pixel_zero address address_descriptor

.PHONY: proof-mutants proof-mutants-bad

proof-mutants: $(PROOF_SOURCES) $(foreach name,$(PROOF_MUTANTS) $(PROOF_OBSERVED),tests/cases/$(name).patch)
	@status=0; \
	for name in $(PROOF_MUTANTS); do \
		scripts/prove_mutant.sh tests/cases/$$name.patch PASS $(PROOF_DIR)/$$name $(PROOF_SECONDS) || status=1; \
	done; \
	for name in $(PROOF_OBSERVED); do \
		MITER_APART="$(PROOF_APART)" scripts/prove_mutant.sh tests/cases/$$name.patch PASS \
			$(PROOF_DIR)/$$name $(PROOF_SECONDS) observed || status=1; \
	done; \
	exit $$status

proof-mutants-bad: $(PROOF_SOURCES) $(foreach name,$(PROOF_BAD) $(PROOF_OBSERVED_BAD),tests/cases/$(name).patch)
	@status=0; \
	for name in $(PROOF_BAD); do \
		scripts/prove_mutant.sh tests/cases/$$name.patch FAIL $(PROOF_DIR)/$$name $(PROOF_SECONDS) || status=1; \
	done; \
	for name in $(PROOF_OBSERVED_BAD); do \
		MITER_APART="$(PROOF_APART)" scripts/prove_mutant.sh tests/cases/$$name.patch FAIL \
			$(PROOF_DIR)/$$name $(PROOF_SECONDS) observed || status=1; \
	done; \
	exit $$status
