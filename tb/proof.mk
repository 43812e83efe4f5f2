# Proofs of mutants of the projection unit

PROOF_DIR ?= build/mutant-proof
PROOF_SECONDS ?= 600
PROOF_SOURCES = rtl/cva_project.sv rtl/cva_clock_gate.sv tb/cva_project_miter.sv tb/proof_cells.sv \
	tb/mutant_proof.sby scripts/mutant_miter.py scripts/prove_mutant.sh

# Mutants that sign-off's bench let survive, each proved to change no output
PROOF_MUTANTS = recip_camera_load row_phase_reset

# A mutant that changes an output, on which the proof must fail
PROOF_BAD = row_phase_anchor

.PHONY: proof-mutants proof-mutants-bad

proof-mutants: $(PROOF_SOURCES) $(foreach name,$(PROOF_MUTANTS),tests/cases/$(name).patch)
	@status=0; \
	for name in $(PROOF_MUTANTS); do \
		scripts/prove_mutant.sh tests/cases/$$name.patch PASS $(PROOF_DIR)/$$name $(PROOF_SECONDS) || status=1; \
	done; \
	exit $$status

proof-mutants-bad: $(PROOF_SOURCES) $(foreach name,$(PROOF_BAD),tests/cases/$(name).patch)
	@status=0; \
	for name in $(PROOF_BAD); do \
		scripts/prove_mutant.sh tests/cases/$$name.patch FAIL $(PROOF_DIR)/$$name $(PROOF_SECONDS) || status=1; \
	done; \
	exit $$status
