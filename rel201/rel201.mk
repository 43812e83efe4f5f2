# Release 2.0.1: CTRL.STOP_ON_ERR as a metal-only ECO on release 2.0

# The second patched copy: release 1.1's patches, then those of eco/2.0.1/. The copy
# that releases 1.1 and 2.0 build from keeps its own patch list.
REL201_SRC ?= build/rel201/src
REL201_PATCHES = $(sort $(wildcard eco/*.patch)) $(sort $(wildcard eco/2.0.1/*.patch))
REL201_COPY = ECO_SRC=$(REL201_SRC) ECO_PATCHES="$(REL201_PATCHES)"

.PHONY: rel201-src rel201-rtl-lint
rel201-src:
	@$(MAKE) --no-print-directory eco-src $(REL201_COPY)

rel201-rtl-lint:
	@$(MAKE) --no-print-directory eco-rtl-lint $(REL201_COPY)

# Synthesis of the second copy, with the release's synthesis script and constraints

REL201_DIR ?= build/rel201/flow
REL201_RESULTS = $(REL201_DIR)/results/asap7/cva/base
REL201_REPORTS = $(REL201_DIR)/reports/asap7/cva/base
REL201_LOGS = $(REL201_DIR)/logs
REL201_DIGESTS = $(REL201_DIR)/digests
REL201_DONE = $(REL201_DIR)/done
REL201_RTL_FILES = $(addprefix $(REL201_SRC)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(REL201_SRC)/design.json 2>/dev/null))

.PHONY: rel201-synth
rel201-synth: $(REL201_DONE)/synth

# Inside the copy's own make, eco/eco.mk makes this stamp
ifneq ($(abspath $(ECO_SRC)),$(abspath $(REL201_SRC)))
$(REL201_SRC)/.applied: FORCE
	@$(MAKE) --no-print-directory eco-src $(REL201_COPY)
endif

$(REL201_DIGESTS)/synth: RTL_FILES = $(REL201_RTL_FILES)
$(REL201_DIGESTS)/synth: $(REL201_SRC)/.applied FORCE
	$(call digest,$(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl tools/flow.mk,$(RTL_FILES))

$(REL201_DONE)/synth: RTL_FILES = $(REL201_RTL_FILES)
$(REL201_DONE)/synth: $(REL201_DIGESTS)/synth
	@mkdir -p $(REL201_RESULTS) $(REL201_REPORTS) $(REL201_LOGS) $(REL201_DONE)
	$(call synthesize,$(REL201_RESULTS)/1_synth.v,$(REL201_REPORTS))
	touch $@

# Changed register inputs: release 2.0's synthesis against the second copy's
REL201_BASE_DIR ?= $(REL2_DIR)
REL201_BASE_RESULTS = $(REL201_BASE_DIR)/results/asap7/cva/base

.PHONY: rel201-compare
rel201-compare: $(REL201_DONE)/compare

$(REL201_DONE)/compare: $(REL201_DONE)/synth
	@mkdir -p $(REL201_REPORTS) $(REL201_LOGS)
	$(ECO_COMPARE) $(REL201_BASE_RESULTS)/1_synth.v $(REL201_RESULTS)/1_synth.v $(REL201_DIR)/compare \
	    $(REL201_REPORTS)/eco_changed.txt $(THREADS) $(EQUIV_LIBS) > $(REL201_LOGS)/eco_compare.log 2>&1 \
	    || { tail -20 $(REL201_LOGS)/eco_compare.log; exit 1; }
	grep '^eco_compare:' $(REL201_LOGS)/eco_compare.log
	touch $@
