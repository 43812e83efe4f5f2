# Release 1.1 testbench runs

ECO_SRC ?= build/eco/src
ECO_BENCH_DIR ?= build/eco/tb

# A netlist of the ECO, if set, takes the place of the copy's RTL in the bench
ECO_BENCH_NETLIST ?=

# The copy's own lists, read when a recipe runs, because the copy may not exist yet
ECO_BENCH_LIST = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join($(1)))' $(ECO_SRC)/design.json)
ECO_BENCH_RTL = $(addprefix $(ECO_SRC)/,$(call ECO_BENCH_LIST,d["files"]))
ECO_BENCH_TB = $(addprefix $(ECO_SRC)/,$(call ECO_BENCH_LIST,d["bench"]["files"])) $(BENCH_CHECKS)
ECO_BENCH_MODELS = $(wildcard $(ECO_SRC)/models/*.v)

# On gates the project's own models of the flops and clock gates replace the kit's,
# as in the scan check, and each LVT and SLVT cell gets a wrapper around its RVT model.
ECO_BENCH_DESIGN = $(if $(ECO_BENCH_NETLIST),$(SCAN_CELLS) $(ECO_BENCH_DIR)/cell_aliases.v \
	$(addprefix -v ,$(SCAN_KIT_MODELS)) $(ECO_BENCH_NETLIST),-v $(BENCH_CELLS) $(ECO_BENCH_RTL))

.PHONY: eco-bench eco-bench-build eco-bench-bad

eco-bench-build: $(ECO_BENCH_DIR)/cva_tb

# Rebuild when a source of the bench or the choice of netlist changes
ECO_BENCH_INPUTS = $(ECO_SRC)/design.json $(ECO_BENCH_MODELS) $(ECO_BENCH_TB) \
	$(if $(ECO_BENCH_NETLIST),$(ECO_BENCH_NETLIST) $(SCAN_CELLS) $(SCAN_KIT_MODELS),$(BENCH_CELLS) $(ECO_BENCH_RTL))

$(ECO_BENCH_DIR)/sources.digest: $(ECO_SRC)/.applied FORCE
	$(call digest,$(ECO_BENCH_INPUTS),$(ECO_BENCH_NETLIST))

$(ECO_BENCH_DIR)/cell_aliases.v: $(ECO_BENCH_DIR)/sources.digest scripts/cell_aliases.py
	python3 scripts/cell_aliases.py --netlist $(ECO_BENCH_NETLIST) --kit $(SCAN_KIT_MODELS) --own $(SCAN_CELLS) --out $@

$(ECO_BENCH_DIR)/cva_tb: $(ECO_BENCH_DIR)/sources.digest $(if $(ECO_BENCH_NETLIST),$(ECO_BENCH_DIR)/cell_aliases.v)
	@echo "eco-bench: building the bench on $(or $(ECO_BENCH_NETLIST),the RTL of $(ECO_SRC))"
	verilator $(BENCH_FLAGS) -Mdir $(ECO_BENCH_DIR)/obj -o ../cva_tb \
		$(ECO_BENCH_MODELS) $(ECO_BENCH_DESIGN) $(ECO_BENCH_TB) > $(ECO_BENCH_DIR)/build.log 2>&1 \
		|| { tail -20 $(ECO_BENCH_DIR)/build.log; exit 1; }

# Run every plusarg set of the copy's design.json with the macro of tb/bench.mk, and
# the runs that sign-off's limit of twelve leaves out of it: each level size case on
# its own and the third seed of the stalls
ECO_BENCH_MORE = "+test=stalls +seed=3", "+test=level_zero", "+test=level_strobe", "+test=level_retry", \
	"+test=level_clear", "+test=level_tile", "+test=level_reset", "+test=level_decode"
eco-bench: BENCH_DIR = $(ECO_BENCH_DIR)
eco-bench: BENCH_JSON = python3 -c 'import json, sys; d = json.load(open("$(ECO_SRC)/design.json")); print("\n".join($(1) + [$(ECO_BENCH_MORE)]))'
eco-bench: $(ECO_BENCH_DIR)/cva_tb
	@$(call BENCH_RUN_ALL,,)

# Show every new run failing on the frozen RTL with the patched bench. Each entry names
# a run and the words that its log must hold.
ECO_BENCH_BAD_DIR = $(ECO_BENCH_DIR)/frozen
ECO_BENCH_BAD = \
	level_zero:strobe.1111:.response.OKAY,.the.model.gives.SLVERR \
	level_strobe:strobe.0001:.response.OKAY,.the.model.gives.SLVERR \
	level_retry:register.0x024.reads.00140000 \
	level_clear:STATUS.LEVEL_ERR.reads.0,.the.model.gives.1 \
	level_tile:tile.1.head.0.request.[0-9]+:.expected \
	level_reset:STATUS.LEVEL_ERR.reads.0,.the.model.gives.1 \
	level_decode:write.0x020.=.00000000,.strobe.1111:.response.OKAY,.the.model.gives.SLVERR \
	level:the.model.gives.SLVERR

$(ECO_BENCH_BAD_DIR)/cva_tb: eco/tb.patch $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB) design.json
	rm -rf $(ECO_BENCH_BAD_DIR) && mkdir -p $(ECO_BENCH_BAD_DIR)
	cp -R tb design.json $(ECO_BENCH_BAD_DIR)/
	patch -s -p1 --fuzz=0 --batch -d $(ECO_BENCH_BAD_DIR) < eco/tb.patch
	@echo "eco-bench-bad: building the patched bench on the frozen RTL"
	verilator $(BENCH_FLAGS) -Mdir $(ECO_BENCH_BAD_DIR)/obj -o ../cva_tb $(BENCH_MODELS) -v $(BENCH_CELLS) $(BENCH_RTL) \
		$(addprefix $(ECO_BENCH_BAD_DIR)/,$(BENCH_TB)) > $(ECO_BENCH_BAD_DIR)/build.log 2>&1 \
		|| { tail -20 $(ECO_BENCH_BAD_DIR)/build.log; exit 1; }

# Every run of BENCH_JSON's list from the zero start and from a random start (seed 1),
# for a recipe whose shell sets status=0 first and exits with $$status
BENCH_RUN_BOTH_STARTS = \
	( $(call BENCH_RUN_ALL,,) ) || status=1; \
	( $(call BENCH_RUN_ALL,+verilator+rand+reset+2 +verilator+seed+1,$(comma)random=1) ) || status=1

# Run each entry's run on an older bench build, which must fail with the entry's words:
# $(1) target, $(2) bench folder, $(3) entries run:words, $(4) what the bench was built on
define expect_bench_failures
	@status=0; \
	for entry in $(3); do \
		run=$${entry%%:*}; words=$${entry#*:}; \
		log=$(2)/$$run.log; \
		$(2)/cva_tb +test=$$run +seed=1 +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
		last=$$(grep -v '^- ' $$log | tail -n 1); \
		if [ "$$last" = "BENCH PASS" ]; then \
			echo "$(1): $$run passed on $(4)"; status=1; \
		elif ! grep -q -E "$$words" $$log; then \
			echo "$(1): $$run failed on $(4), but not with '$$words'"; status=1; \
		else \
			echo "$(1): $$run failed on $(4), as it must: $$(grep -m 1 -E "$$words" $$log)"; \
		fi; \
	done; \
	exit $$status
endef

eco-bench-bad: $(ECO_BENCH_BAD_DIR)/cva_tb
	$(call expect_bench_failures,eco-bench-bad,$(ECO_BENCH_BAD_DIR),$(ECO_BENCH_BAD),the frozen RTL)
