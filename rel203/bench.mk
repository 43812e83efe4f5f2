# Release 2.0.3 testbench runs

# The new cases, which the copy's design.json runs together as repairs, after stop
REL203_RUNS = idle_drop enable_clear enable_set enable_reset calib_strobe score_reset

# Each new case on its own and the repairs sequence alone, for a list of runs that
# sign-off's limit of twelve leaves out of design.json
REL203_NEW_MORE = $(subst $(space),$(comma)$(space),$(foreach run,$(REL203_RUNS) repairs,"+test=$(run)"))

# The copy that rel203-bench-new runs on: the third copy unless you name another, with
# its patch list and a bench folder of its own
REL203_NEW_SRC ?= $(REL203_SRC)
REL203_NEW_PATCHES ?= $(REL203_PATCHES)
REL203_NEW_DIR ?= $(REL203_BENCH_DIR)
REL203_NEW_COPY = ECO_SRC=$(REL203_NEW_SRC) ECO_PATCHES="$(REL203_NEW_PATCHES)" ECO_BENCH_DIR=$(REL203_NEW_DIR)

# The third copy at 32 lanes, with the derivative's patches after those of eco/2.0.3/
REL203_32_SRC ?= build/rel203/src32
REL203_32_DIR ?= build/rel203/tb32
REL203_32_PATCHES = $(REL203_PATCHES) $(sort $(wildcard rel4/patches/*.patch))

.PHONY: rel203-bench-new rel203-bench-new-32 rel203-bench-32 rel203-bench-bad rel203-bench-bad-32

# The new cases, each on its own
rel203-bench-new: BENCH_DIR = $(REL203_NEW_DIR)
rel203-bench-new: BENCH_JSON = printf '%s\n' $(foreach run,$(REL203_RUNS),'+test=$(run)')
rel203-bench-new:
	@$(MAKE) --no-print-directory eco-bench-build $(REL203_NEW_COPY)
	@$(call BENCH_RUN_ALL,,)

rel203-bench-new-32: BENCH_DIR = $(REL203_32_DIR)
rel203-bench-new-32: BENCH_JSON = printf '%s\n' $(foreach run,$(REL203_RUNS),'+test=$(run)')
rel203-bench-new-32:
	@$(MAKE) --no-print-directory eco-bench-build ECO_SRC=$(REL203_32_SRC) ECO_PATCHES="$(REL203_32_PATCHES)" \
	    ECO_BENCH_DIR=$(REL203_32_DIR)
	@$(call BENCH_RUN_ALL,,)

# Every run on the 32-lane copy, the new cases alone included
rel203-bench-32:
	@$(MAKE) --no-print-directory eco-bench ECO_SRC=$(REL203_32_SRC) ECO_PATCHES="$(REL203_32_PATCHES)" \
	    ECO_BENCH_DIR=$(REL203_32_DIR) ECO_BENCH_MORE='$(REL201_BENCH_MORE), $(REL203_NEW_MORE)'

# Show every new case failing on the RTL of release 2.0.1, built with the new bench
# and without the RTL mend. Each entry names a run and the words that its log must hold.
REL203_BENCH_BAD = \
	idle_drop:STATUS.IDLE.reads.0.during.the.drop.of.a.block.broken.at.edge.[0-9]+,.expected.1 \
	enable_clear:ENABLE.written.0.at.edge.[0-9]+:.the.anchor.block.offered.at.edge.[0-9]+.was.taken.at.edge.[0-9]+,.expected.refused \
	enable_set:ENABLE.written.1.at.edge.[0-9]+:.the.anchor.block.offered.at.edge.[0-9]+.was.taken.at.edge.[0-9]+,.expected.taken.at.edge \
	enable_reset:cfg_rst_n.reset.the.registers.at.edge.[0-9]+:.the.anchor.block.offered.at.edge.[0-9]+.was.taken.at.edge.[0-9]+,.expected.refused \
	calib_strobe:calibration.write.0x8c4.=.00000080.under.strobes.0001:.response.OKAY,.expected.SLVERR \
	score_reset:score.word.not.written.[0-9]+.cycles.after.its.key.read \
	repairs:STATUS.IDLE.reads.0.during.the.drop.of.a.block.broken.at.edge.[0-9]+,.expected.1

REL203_BAD_PATCHES = $(REL201_PATCHES) eco/2.0.3/tb.patch
REL203_BAD_16 = ECO_SRC=build/rel203/bad16/src ECO_BENCH_DIR=build/rel203/bad16/tb \
	ECO_PATCHES="$(REL203_BAD_PATCHES)"
REL203_BAD_32 = ECO_SRC=build/rel203/bad32/src ECO_BENCH_DIR=build/rel203/bad32/tb \
	ECO_PATCHES="$(REL203_BAD_PATCHES) $(sort $(wildcard rel4/patches/*.patch))"

rel203-bench-bad:
	@$(MAKE) --no-print-directory eco-bench-build $(REL203_BAD_16)
	$(call expect_bench_failures,rel203-bench-bad,build/rel203/bad16/tb,$(REL203_BENCH_BAD),the unmended RTL at 16 lanes)

rel203-bench-bad-32:
	@$(MAKE) --no-print-directory eco-bench-build $(REL203_BAD_32)
	$(call expect_bench_failures,rel203-bench-bad-32,build/rel203/bad32/tb,$(REL203_BENCH_BAD),the unmended RTL at 32 lanes)

# Show the score-write assertion still firing on a score word that is never written:
# the third copy with one score-bank write dropped, in a bench of its own. The run
# resets the core in the score pass, where the assertion must stay quiet, and then
# runs a whole tile, in which the word goes missing.
REL203_SCORE_BAD_DIR ?= build/rel203/score-bad
REL203_SCORE_BAD = ECO_SRC=$(REL203_SCORE_BAD_DIR)/src ECO_BENCH_DIR=$(REL203_SCORE_BAD_DIR)/tb \
	ECO_PATCHES="$(REL203_PATCHES) tests/cases/score_write_dropped.patch"

.PHONY: rel203-score-assertion-bad
rel203-score-assertion-bad:
	@$(MAKE) --no-print-directory eco-bench-build $(REL203_SCORE_BAD)
	$(call expect_bench_failures,rel203-score-assertion-bad,$(REL203_SCORE_BAD_DIR)/tb,score_reset:score.word.not.written.[0-9]+.cycles.after.its.key.read,the third copy with a score write dropped)
