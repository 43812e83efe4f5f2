# Checks of every landing

CI_DIR = build/ci
CI_SIGNOFF = signoff run signoff/cva.toml

.PHONY: ci ci-function ci-early ci-tests ci-rel4-flow ci-sequencer
ci: ci-function ci-rel4-function
	@$(MAKE) --no-print-directory -j3 --output-sync=recurse ci-tests ci-rel4-flow ci-sequencer
	@echo "ci: PASS"

# The earlier releases' bench, mutant tests and mutant proofs, and the sequencer runs
# with their failing runs on the sequencer faults, run beside the derivative's flow
# part, each group in its own order (-j1), to keep CI near its 20 minutes. They share
# no build folder: the bench and proofs work in build/tb and build/mutant-proof, the
# sequencer runs in build/rel4/sequencer, the flow part in the derivative's folder
# and build/ci/early. Each group's output is printed when it ends.
ci-tests:
	@$(MAKE) --no-print-directory -j1 bench bench-mutants-bad proof-mutants proof-mutants-bad

ci-rel4-flow:
	@$(MAKE) --no-print-directory -j1 ci-rel4

ci-sequencer:
	@$(MAKE) --no-print-directory -j1 rel4-sequencer rel4-sequencer-bad

# Release 1.0.1's testbench and the locked limits. Coverage and mutants run on the
# design under work, the 32-lane derivative's configuration, in ci-rel4-function,
# whose bench holds the runs of releases 1.1, 2.0.1 and 2.0.3 too, at 32 lanes, on
# the repaired function. CI no longer runs release 3.0's configuration and flow,
# release 2.0.1's configuration or release 2.0's flow (ci-rel3-function, ci-rel3,
# ci-rel201 and ci-rel2 stay as targets).
ci-function:
	@mkdir -p $(CI_DIR)
	$(CI_SIGNOFF) --only lock,design,bench --out $(CI_DIR)/function

# constraints and taps on the placed design
ci-early: $(DONE)/place
	@mkdir -p $(CI_DIR)
	$(CI_SIGNOFF) --early $(RESULTS)/3_place.def --out $(CI_DIR)/early

# Full sign-off, outside CI, of the releases that ship: release 2.0's layout
# rebuilt to its checksum as the reference of their frozen ports, pins and pin
# order and of their abstract; releases 2.0.3 and 3.0.1, the repaired function, each
# with sign-off's run, the clock report, the own checks, the views against flat
# timing and the bench on the final netlist, and the scan enable check
# (rel203/rel203.mk); the check that covers the repaired function's new mutant
# survivor at 16 and 32 lanes (rel203/survivors.mk); and the 32-lane derivative on
# the repaired function in the same way, with the checks of its own survivors
# (rel4/rel4.mk, rel4-signoff). The releases that these replace, with the ECO
# scripts of releases 1.1 and 2.0.1, stay as targets outside it:
# release-checksums-3.0, rel202-signoff, rel3-signoff and the scan enable checks
# of releases 2.0.2 and 3.0, which make signoff ran up to commit fdbd0a3.
.PHONY: signoff signoff-1.x
signoff: release-reference-2.0
	@status=0; \
	$(call run_targets,signoff,rel203-signoff rel301-signoff rel203-check-scan-enable rel301-check-scan-enable \
	    rel203-survivors rel4-signoff); \
	exit $$status

# Releases 1.0.1 and 1.1 signed off again, as before release 2.0: the layout to GDS,
# the hand-off views, the command and the project's own checks, then the same for
# the ECO on release 1.0.1's routed database.
# Every verdict is printed before the target fails, so make -i is never needed.
signoff-1.x: gds handoff
	@status=0; \
	signoff run signoff/cva.toml || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) eco-signoff || status=1; \
	exit $$status
