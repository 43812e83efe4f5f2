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

# The metal-only ECO on release 2.0's final DEF

REL201_MAP = $(REL201_DIR)/map
REL201_LAYOUT = $(LAYOUT) DESIGN_CONFIG=$(abspath rel2/config.mk) WORK_HOME=$(abspath $(REL201_DIR))
REL201_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(ECO_LEFS)
REL201_LIBERTY = $(SYNTH_SLOW_LIBS)

# The spare types of a group, the flop left to the script, and the register whose
# clock and place the new flop takes
REL201_SPARE_MIX = $(shell sed -n 's/^export CVA_SPARE_MIX = //p' rel2/config.mk)
REL201_SPARE_TYPES = $(filter-out SDFH%,$(foreach entry,$(REL201_SPARE_MIX),$(firstword $(subst :, ,$(entry)))))
REL201_ANCHOR = u_cfg.ctrl_enable$$_DFFE_PP_

# Buffers in series on a new path from core_clk to cfg_clk: hold between the clocks
# carries 58 ps of uncertainty and cfg_clk reaches its registers later, and the frame
# flag's path to ENABLE through two new gates missed hold at FF by 43.6 ps. A spare
# BUFx2 adds about 12 ps there. Paths from cfg_clk to core_clk need none.
REL201_CROSSING_BUFFERS = core_clk:cfg_clk:5

# The spare flop's QN (an x1 output) reached 186 ps of transition at SS on its six
# loads in two groups and the chain, against 150 ps, so it drives the logic through
# a group's BUFx12f and the chain alone itself
REL201_FLOP_BUFFER = BUFx12f_ASAP7_75t_R

# The database of the routed ECO takes the platform's layer and via resistance and
# the final stage's M8 and M9 values, as the flow's own databases do, after the
# Liberty that sets the units
REL201_RC = $(PLATFORM_DIR)/setRC.tcl $(abspath flow/final_start.tcl)

REL201_LAYOUT_INPUTS = scripts/eco_spares.py scripts/eco_netlist.py tools/eco_map.tcl tools/eco_map.mk flow/eco_connect.tcl \
    flow/eco_database.tcl flow/eco_placed_def.tcl flow/write_spef.tcl scripts/eco_changes.py $(REL201_ROUTE_INPUTS) $(REL201_RC)

.PHONY: rel201-layout
rel201-layout: rel2-gds
	@$(MAKE) --no-print-directory $(REL201_DONE)/layout

$(REL201_DIGESTS)/layout: $(REL201_DONE)/compare FORCE
	$(call digest,$(REL201_REPORTS)/eco_changed.txt $(REL201_RESULTS)/1_synth.v $(REL2_RESULTS)/6_final.def \
	    $(REL2_REPORTS)/scan_chains.txt $(REL201_LAYOUT_INPUTS),$(REL201_SPARE_TYPES) $(REL201_ANCHOR) \
	    $(REL201_CROSSING_BUFFERS) $(REL201_FLOP_BUFFER))

# Map, assign, move the pins, route the changed nets, then the database, netlist, GDS,
# a placed view without fill and wires, and the change report
$(REL201_DONE)/layout: $(REL201_DIGESTS)/layout
	@mkdir -p $(REL201_MAP) $(REL201_LOGS)
	python3 scripts/eco_spares.py cone --layout $(REL2_RESULTS)/6_final.v --patched $(REL201_RESULTS)/1_synth.v \
	    --changed $(REL201_REPORTS)/eco_changed.txt --liberty $(REL201_LIBERTY) --lef $(ECO_LEFS) \
	    --hold scan_en=0 test_mode=0 --cone $(REL201_MAP)/cone.v --cuts $(REL201_MAP)/cuts.json \
	    --report $(REL201_REPORTS)/eco_cone.txt | grep -v '^eco_spares:   input'
	@types="$(REL201_SPARE_TYPES)"; mapped=0; \
	for round in 1 2 3 4 5 6; do \
	    echo "map: round $$round with $$types"; \
	    CVA_SPARE_TYPES="$$types" CVA_CONE_RTL=$(abspath $(REL201_MAP)/cone.v) CVA_CONE_NETLIST=$(abspath $(REL201_MAP)/mapped.v) \
	        $(MAP_CONE) > $(REL201_LOGS)/eco_map.log 2>&1 || { tail -20 $(REL201_LOGS)/eco_map.log; exit 1; }; \
	    kept=$$(python3 scripts/eco_spares.py types --def $(REL2_RESULTS)/6_final.def \
	        --mapped $(REL201_MAP)/mapped.v --anchor '$(REL201_ANCHOR)' --types $$types) || exit 1; \
	    if [ "$$kept" = "$$types" ]; then mapped=1; break; fi; \
	    types="$$kept"; \
	done; \
	if [ $$mapped = 0 ]; then echo "map: no mapping fits the groups nearest the anchor"; exit 1; fi
	@grep -E '^ +[0-9]+ +[0-9.]+ +[A-Za-z0-9]+_ASAP7' $(REL201_LOGS)/eco_map.log | sed 's/^/map: /'
	python3 scripts/eco_spares.py assign --layout $(REL2_RESULTS)/6_final.v --def $(REL2_RESULTS)/6_final.def \
	    --liberty $(REL201_LIBERTY) --lef $(ECO_LEFS) --cuts $(REL201_MAP)/cuts.json --mapped $(REL201_MAP)/mapped.v \
	    --chains $(REL2_REPORTS)/scan_chains.txt --anchor '$(REL201_ANCHOR)' --edits $(REL201_MAP)/edits.json \
	    --chains-out $(REL201_REPORTS)/scan_chains.txt --report $(REL201_REPORTS)/eco_spares.txt \
	    --crossing-buffers $(REL201_CROSSING_BUFFERS) --flop-buffer $(REL201_FLOP_BUFFER)
	CVA_ECO_LEFS="$(REL201_LEFS)" CVA_ECO_DEF_IN=$(abspath $(REL2_RESULTS)/6_final.def) \
	    CVA_ECO_EDITS=$(abspath $(REL201_MAP)/edits.txt) CVA_ECO_DEF_OUT=$(abspath $(REL201_MAP)/eco_connect.def) \
	    CVA_ECO_NETS=$(abspath $(REL201_MAP)/eco_nets.txt) \
	    $(LAYOUT_SHELL) flow/eco_connect.tcl > $(REL201_LOGS)/eco_connect.log 2>&1 || { tail -20 $(REL201_LOGS)/eco_connect.log; exit 1; }
	grep '^eco_connect:' $(REL201_LOGS)/eco_connect.log
	$(call rel201_route,$(REL201_MAP)/eco_connect.def,$(REL201_MAP)/eco_nets.txt,$(REL201_RESULTS)/6_final.def,$(REL201_MAP)/route)
	cp $(REL201_MAP)/route/eco_splice.txt $(REL201_REPORTS)/eco_splice.txt
	CVA_ECO_LEFS="$(REL201_LEFS)" CVA_DEF=$(abspath $(REL201_RESULTS)/6_final.def) \
	    CVA_ECO_LIBS="$(REL201_LIBERTY)" CVA_ECO_RC="$(REL201_RC)" \
	    CVA_ODB=$(abspath $(REL201_RESULTS)/6_final.odb) CVA_NETLIST=$(abspath $(REL201_RESULTS)/6_final.v) \
	    $(LAYOUT_SHELL) flow/eco_database.tcl > $(REL201_LOGS)/eco_database.log 2>&1 || { tail -20 $(REL201_LOGS)/eco_database.log; exit 1; }
	CVA_ODB=$(abspath $(REL201_RESULTS)/6_final.odb) CVA_SPEF_DIR=$(abspath $(REL201_MAP)) CVA_SPEF_MODELS="X 0" \
	    CVA_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	    $(LAYOUT_SHELL) flow/write_spef.tcl > $(REL201_LOGS)/eco_spef.log 2>&1 || { tail -20 $(REL201_LOGS)/eco_spef.log; exit 1; }
	mv $(REL201_MAP)/cva_X.spef $(REL201_RESULTS)/6_final.spef
	cp $(REL201_RESULTS)/6_final.def $(REL201_RESULTS)/5_route.def
	cp $(REL201_RESULTS)/6_final.odb $(REL201_RESULTS)/5_route.odb
	cp $(REL2_RESULTS)/2_floorplan.def $(REL2_RESULTS)/6_final.sdc $(REL201_RESULTS)/
	cp $(REL2_RESULTS)/6_final.sdc $(REL201_RESULTS)/5_route.sdc
	@mkdir -p $(REL201_LOGS)/asap7/cva/base
	$(REL201_LAYOUT) do-gds > $(REL201_LOGS)/eco_gds.log 2>&1 || { tail -20 $(REL201_LOGS)/eco_gds.log; exit 1; }
	CVA_ODB=$(abspath $(REL201_RESULTS)/6_final.odb) CVA_DEF=$(abspath $(REL201_RESULTS)/3_place.def) \
	    $(LAYOUT_SHELL) flow/eco_placed_def.tcl > $(REL201_LOGS)/3_place_def.log 2>&1
	python3 scripts/eco_changes.py --base $(REL2_RESULTS)/6_final.def --eco $(REL201_RESULTS)/6_final.def \
	    --report $(REL201_REPORTS)/eco_changes.txt
	touch $@

# Hand-off views, own checks and sign-off

REL201_CHECKS_DIR ?= build/rel201/checks
# Written from the database with the platform's resistance, these are release
# 2.0.2's views; release 2.0.1's as issued stood in build/rel201/handoff
REL201_HANDOFF_DIR ?= build/rel202/handoff
REL201_SIGNOFF = signoff run signoff/cva_rel201.toml

# The views and checks read the ECO's results as they stand, without a layout run
REL201_VIEWS = FLOW_DIR=$(REL201_DIR) HANDOFF_DIR=$(REL201_HANDOFF_DIR) HANDOFF_LAYOUT=

.PHONY: rel201-handoff rel201-check-views rel201-bench-final rel201-clock-report rel201-signoff rel201-picture
rel201-handoff: rel201-layout
	@$(MAKE) --no-print-directory handoff $(REL201_VIEWS)

rel201-check-views: rel201-handoff
	@$(MAKE) --no-print-directory check-views $(REL201_VIEWS)

# The bench, every run of it, on the ECO's final netlist
rel201-bench-final: rel201-layout
	@$(MAKE) --no-print-directory rel201-bench REL201_BENCH_NETLIST=$(REL201_RESULTS)/6_final.v \
	    REL201_BENCH_DIR=build/rel201/tb-final

# Latency, skew and clock wire by layer of the ECO layout
rel201-clock-report: rel201-layout
	$(REL201_LAYOUT) run RUN_SCRIPT=$(abspath flow/clock_report.tcl) RUN_LOG_NAME_STEM=clock_report \
	    > $(REL201_LOGS)/clock_report.log 2>&1 || { tail -20 $(REL201_LOGS)/clock_report.log; exit 1; }
	cat $(REL201_REPORTS)/clock_report.txt
	python3 scripts/clock_wiring.py --def $(REL201_RESULTS)/5_route.def > $(REL201_REPORTS)/clock_wiring.txt; \
	    status=$$?; cat $(REL201_REPORTS)/clock_wiring.txt; exit $$status

# The own checks read the ECO's results folder and the second copy's RTL. The spare
# and chain checks tell a used spare from a free one by its connections, and the
# abstract is held to release 2.0's, which matches release 1.1's.
REL201_OWN = FLOW_DIR=$(REL201_DIR) CHECKS_DIR=$(REL201_CHECKS_DIR) XCHECK_DIR=$(REL201_CHECKS_DIR)/xcheck \
    XCHECK_RTL="$(REL201_RTL_FILES)" FLOORPLAN_SETTINGS="flow/config.mk rel2/config.mk" \
    OWN_CHECKS_EXTRA="check-eco-spare-cells check-eco-chains check-lef-match" HANDOFF_DIR=$(REL201_HANDOFF_DIR) \
    REL2_HANDOFF_DIR=$(REL201_HANDOFF_DIR) REL2_CHECKS_DIR=$(REL201_CHECKS_DIR) \
    REL2_LEF_REFERENCE=$(abspath $(REL2_HANDOFF_DIR))/cva.lef

.PHONY: rel201-own-checks rel201-own-checks-bad
rel201-own-checks: rel201-handoff rel2-handoff
	@$(MAKE) --no-print-directory own-checks $(REL201_OWN)

rel201-own-checks-bad: rel201-handoff rel2-handoff
	@$(MAKE) --no-print-directory own-checks-bad check-eco-spare-cells-bad check-eco-spare-cover check-eco-chains-bad \
	    check-lef-match-bad $(REL201_OWN)

# Releases 1.0.1, 1.1 and 2.0 rebuilt from this checkout, against the final DEF
# checksums of their records
RELEASE_2_0_DEF_MD5 = 68b74bdac8d10a04bee2ca15313e9e8a

# Release 2.0's final DEF alone, which is also the reference of the releases that
# hold release 2.0.1's ports, pin order and abstract: release 2.0.1's metal-only ECO
# kept both
.PHONY: release-checksums-2.0 release-reference-2.0
release-reference-2.0: rel2-gds
	$(call release_checksum,2.0,$(REL2_RESULTS)/6_final.def,$(RELEASE_2_0_DEF_MD5))

release-checksums-2.0: release-checksums release-reference-2.0

# Sign off release 2.0.1: the checksum run of the three earlier releases, sign-off's
# run of its configuration, the clock report, the own checks, the views against flat
# timing and the bench on the final netlist. Every verdict is printed before the
# target fails.
rel201-signoff: release-checksums-2.0 rel201-handoff
	@status=0; \
	$(REL201_SIGNOFF) || status=1; \
	$(call run_targets,rel201-signoff,rel201-clock-report rel201-own-checks rel201-check-views rel201-bench-final); \
	exit $$status

# The ECO's used spares and new wires over release 2.0, for the run record
REL201_PICTURE = runs/pictures/cva_rel201_eco.svg

rel201-picture: rel201-layout scripts/metal_eco_picture.py
	@mkdir -p $(dir $(REL201_PICTURE))
	python3 scripts/metal_eco_picture.py --base $(REL2_RESULTS)/6_final.def --eco $(REL201_RESULTS)/6_final.def \
	    --changes $(REL201_REPORTS)/eco_changes.txt --spares $(REL201_REPORTS)/eco_spares.txt \
	    --edits $(REL201_MAP)/edits.json --out $(REL201_PICTURE) \
	    --title "release 2.0.1 metal-only ECO on release 2.0 (scripts/metal_eco_picture.py on the final DEFs of commit $$(git rev-parse --short HEAD))"
