# Release 2.0.1 testbench runs

# A netlist of the ECO, if set, takes the place of the second copy's RTL, and the
# bench is then built in a folder of its own
REL201_BENCH_NETLIST ?=
REL201_BENCH_DIR ?= build/rel201/tb$(if $(REL201_BENCH_NETLIST),/netlist)

# The stop cases, which the copy's design.json runs together as stop
REL201_STOP_RUNS = stop_readback stop_drop stop_off stop_early_last stop_write stop_clear stop_reset

# The runs that sign-off's limit of twelve leaves out of the copy's design.json: the
# second and third seeds of the stalls, and each level and stop case on its own
empty :=
space := $(empty) $(empty)
REL201_STOP_MORE = $(subst $(space),$(comma)$(space),$(foreach run,$(REL201_STOP_RUNS),"+test=$(run)"))
REL201_BENCH_MORE = "+test=stalls +seed=2", $(ECO_BENCH_MORE), $(REL201_STOP_MORE)
REL201_BENCH = $(REL201_COPY) ECO_BENCH_DIR=$(REL201_BENCH_DIR) ECO_BENCH_NETLIST=$(REL201_BENCH_NETLIST)

.PHONY: rel201-bench rel201-bench-new rel201-bench-list rel201-bench-bad ci-rel201

# Every run on the second copy, as eco-bench does on the first
rel201-bench:
	@$(MAKE) --no-print-directory eco-bench $(REL201_BENCH) ECO_BENCH_MORE='$(REL201_BENCH_MORE)'

# The stop cases alone, each on its own
rel201-bench-new:
	@$(MAKE) --no-print-directory rel201-bench-list $(REL201_BENCH)

rel201-bench-list: BENCH_DIR = $(ECO_BENCH_DIR)
rel201-bench-list: BENCH_JSON = printf '%s\n' $(foreach run,$(REL201_STOP_RUNS),'+test=$(run)')
rel201-bench-list: $(ECO_BENCH_DIR)/cva_tb
	@$(call BENCH_RUN_ALL,,)

# Show every stop case failing on release 2.0, which has no STOP_ON_ERR: the new bench
# on the first copy's RTL, or on a netlist of release 2.0 given as REL201_BENCH_BAD_NETLIST.
# Each entry names a run and the words that its log must hold.
REL201_BASE_SRC ?= build/eco/src
REL201_BENCH_BAD_NETLIST ?=
REL201_BAD_DIR = $(REL201_BENCH_DIR)/$(if $(REL201_BENCH_BAD_NETLIST),release2-netlist,release2)
REL201_BENCH_BAD = \
	stop_readback:CTRL.written.00000002.under.strobes.1111.reads.00000000,.expected.00000002 \
	stop_drop:behind.a.tile.in.flight:.tile.[0-9]+.started.while.ENABLE.was.cleared.by.a.dropped.block \
	stop_off:register.0x000.reads.00000001,.expected.00000003 \
	stop_early_last:anchor.block.taken.at.edge.[0-9]+,.after.the.edge.[0-9]+.that.cleared.ENABLE \
	stop_write:register.0x000.reads.00000001,.expected.00000000 \
	stop_clear:register.0x000.reads.00000001,.expected.00000002 \
	stop_reset:drop.after.the.core.reset:.tile.[0-9]+.started.while.ENABLE.was.cleared \
	stop:CTRL.written.00000002.under.strobes.1111.reads.00000000

# Sources of a copy by its design.json, as paths from the root: the RTL or the bench
REL201_BAD_FILES = python3 -c 'import json, sys; d = json.load(open(sys.argv[1] + "/design.json")); \
	print(" ".join(sys.argv[1] + "/" + f for f in (d["bench"]["files"] if sys.argv[2] == "bench" else d["files"])))'
REL201_BAD_DESIGN = $(if $(REL201_BENCH_BAD_NETLIST),$(SCAN_CELLS) $(REL201_BAD_DIR)/cell_aliases.v \
	$(addprefix -v ,$(SCAN_KIT_MODELS)) $(REL201_BENCH_BAD_NETLIST),-v $(BENCH_CELLS) $$($(REL201_BAD_FILES) $(REL201_BASE_SRC) rtl))

$(REL201_BAD_DIR)/cva_tb: eco/2.0.1/tb.patch $(REL201_BASE_SRC)/.applied $(REL201_BENCH_BAD_NETLIST)
	rm -rf $(REL201_BAD_DIR) && mkdir -p $(REL201_BAD_DIR)
	cp -R $(REL201_BASE_SRC)/tb $(REL201_BASE_SRC)/design.json $(REL201_BAD_DIR)/
	patch -s -p1 --fuzz=0 --batch -d $(REL201_BAD_DIR) < eco/2.0.1/tb.patch
	$(if $(REL201_BENCH_BAD_NETLIST),python3 scripts/cell_aliases.py --netlist $(REL201_BENCH_BAD_NETLIST) \
	    --kit $(SCAN_KIT_MODELS) --own $(SCAN_CELLS) --out $(REL201_BAD_DIR)/cell_aliases.v)
	@echo "rel201-bench-bad: building the new bench on $(or $(REL201_BENCH_BAD_NETLIST),the RTL of $(REL201_BASE_SRC))"
	verilator $(BENCH_FLAGS) -Mdir $(REL201_BAD_DIR)/obj -o ../cva_tb $(REL201_BASE_SRC)/models/*.v $(REL201_BAD_DESIGN) \
	    $$($(REL201_BAD_FILES) $(REL201_BAD_DIR) bench) $(BENCH_CHECKS) > $(REL201_BAD_DIR)/build.log 2>&1 \
	    || { tail -20 $(REL201_BAD_DIR)/build.log; exit 1; }

rel201-bench-bad: $(REL201_BAD_DIR)/cva_tb
	$(call expect_bench_failures,rel201-bench-bad,$(REL201_BAD_DIR),$(REL201_BENCH_BAD),release 2.0)

# CI: the stop cases on the second copy, and sign-off's function checks of its
# configuration (REL201_SIGNOFF of rel201/rel201.mk)
ci-rel201:
	@$(MAKE) --no-print-directory rel201-src
	@$(MAKE) --no-print-directory rel201-bench-new
	@mkdir -p $(CI_DIR)
	$(REL201_SIGNOFF) --only lock,design,bench,coverage,mutants -D src=$(REL201_SRC) --out $(CI_DIR)/rel201
