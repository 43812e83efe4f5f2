# Equivalence of the placed netlist with the RTL

# The checker refuses paths through a link and inputs in its own folder, so it runs
# in the real build folder with its inputs one folder below.
EQUIV_DIR = $(realpath $(FLOW_DIR))/equiv
EQUIV_LIBS = $(SYNTH_SLOW_LIBS) $(foreach macro,$(SYNTH_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
EQUIV_STAGES = $(realpath $(REPORTS))/stages
comma = ,
EQUIV_LIBERTY = liberty_files: [$(subst $() ,$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]

# Run one proof in its folder: $(1) folder
define equiv_prove
	cd $(1) && eqcheck --config job.yaml > out/verdict.txt 2>&1; status=$$?; \
	    tail -1 out/verdict.txt; \
	    if [ $$status -ne 0 ]; then echo "equiv: FAIL in $(notdir $(1)) (exit $$status)"; exit 1; fi
endef

# A layout with spare cells holds flops that nothing reads, which the placed proof
# would take for registers that the synthesized netlist lacks. With EQUIV_SPARES=1
# the spare and tie cells are taken out of the placed netlist first, and only where
# no net of theirs touches the logic or a port (scripts/drop_spares.py); the proof
# then compares every other register one to one, as without spares. The checker's
# own setting for unread registers (unread: spare) asks every register of the
# netlist to have a reset, and 11,496 of this design's 11,899 have none.
EQUIV_SPARES ?=

# The placed netlist is proved in two steps that chain: the RTL against the synthesized
# netlist, guided by synthesis's stages, and that netlist against the placed one,
# register by register. One proof from the RTL to the placed netlist ran past 25 minutes.
.PHONY: equiv
equiv: $(DONE)/place
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/rtl/in $(EQUIV_DIR)/rtl/out $(EQUIV_DIR)/place/in $(EQUIV_DIR)/place/out
	@echo "equiv: reference from $(words $(RTL_FILES)) RTL files"
	gatesyn ref --top cva $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --remove-port scan_out \
	    -o $(EQUIV_DIR)/rtl/in/ref.v --findings $(EQUIV_DIR)/rtl/in/findings.txt $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1
	python3 scripts/drop_ports.py --top cva --port scan_out $(RESULTS)/1_synth.v $(EQUIV_DIR)/rtl/in/synth.v
	cp $(EQUIV_DIR)/rtl/in/synth.v $(EQUIV_DIR)/place/in/synth.v
	@echo "equiv: placed netlist"
	CVA_ODB=$(abspath $(RESULTS)/3_place.odb) CVA_NETLIST=$(EQUIV_DIR)/placed.v \
	    $(LAYOUT_SHELL) flow/write_netlist.tcl > $(EQUIV_DIR)/netlist.log 2>&1
	python3 scripts/drop_ports.py --top cva --port scan_out $(EQUIV_DIR)/placed.v $(EQUIV_DIR)/place/in/placed.v
	$(if $(EQUIV_SPARES),python3 scripts/drop_spares.py --top cva $(EQUIV_DIR)/place/in/placed.v $(EQUIV_DIR)/place/in/placed.v)
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/synth.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: cva"; \
	   echo "verilog_design2_top: cva"; \
	   echo "$(EQUIV_LIBERTY)"; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: [core_clk, cfg_clk]"; \
	   echo "control_rule: off"; \
	   echo "constants: {scan_en: 0, test_mode: 0}"; \
	   echo "reset: {core_rst_n: 0, cfg_rst_n: 0}"; \
	   echo "reset_cycles: 4"; \
	   echo "hints: ['$(EQUIV_STAGES)']"; \
	   echo "budget_wall_s: 1200"; \
	   echo "threads: $(THREADS)"; \
	   echo "report_json: out/report.json"; \
	   echo "log_file: out/equiv.log"; } > $(EQUIV_DIR)/rtl/job.yaml
	@{ echo "input_paths: ['in/synth.v', 'in/placed.v']"; \
	   echo "verilog_design1_top: cva"; \
	   echo "verilog_design2_top: cva"; \
	   echo "$(EQUIV_LIBERTY)"; \
	   echo "clock: [core_clk, cfg_clk]"; \
	   echo "control_rule: off"; \
	   echo "constants: {scan_en: 0, test_mode: 0}"; \
	   echo "budget_wall_s: 1200"; \
	   echo "threads: $(THREADS)"; \
	   echo "report_json: out/report.json"; \
	   echo "log_file: out/equiv.log"; } > $(EQUIV_DIR)/place/job.yaml
	@echo "equiv: proving the synthesized netlist against the RTL"
	$(call equiv_prove,$(EQUIV_DIR)/rtl)
	@echo "equiv: proving the placed netlist against the synthesized netlist"
	$(call equiv_prove,$(EQUIV_DIR)/place)
	@echo "equiv: PASS"

# Show the placed proof failing on the placed netlist with one gate changed: the
# buffer in front of res_tdata[0] made an inverter
.PHONY: equiv-bad
equiv-bad: equiv tests/cases/equiv_gate_changed.py
	@rm -rf $(EQUIV_DIR)/bad && mkdir -p $(EQUIV_DIR)/bad/in $(EQUIV_DIR)/bad/out
	cp $(EQUIV_DIR)/place/in/synth.v $(EQUIV_DIR)/bad/in/
	cp $(EQUIV_DIR)/place/job.yaml $(EQUIV_DIR)/bad/
	python3 tests/cases/equiv_gate_changed.py $(EQUIV_DIR)/place/in/placed.v $(EQUIV_DIR)/bad/in/placed.v
	@if cmp -s $(EQUIV_DIR)/place/in/placed.v $(EQUIV_DIR)/bad/in/placed.v; then \
	    echo "equiv-bad: the change matched nothing in the placed netlist"; exit 1; fi
	@cd $(EQUIV_DIR)/bad && eqcheck --config job.yaml > out/verdict.txt 2>&1; status=$$?; tail -1 out/verdict.txt; \
	    if [ $$status -eq 1 ]; then echo "equiv-bad: the proof failed on the changed gate, as it must"; \
	    else echo "equiv-bad: the proof exited $$status on the changed gate, not 1"; exit 1; fi

# Show the spares' removal refusing a placed netlist in which one spare inverter's
# output joins a logic net
.PHONY: drop-spares-bad
drop-spares-bad: equiv tests/cases/spare_drives_logic.py
	@mkdir -p $(EQUIV_DIR)/spares_bad
	python3 scripts/drop_ports.py --top cva --port scan_out $(EQUIV_DIR)/placed.v $(EQUIV_DIR)/spares_bad/placed.v
	python3 tests/cases/spare_drives_logic.py $(EQUIV_DIR)/spares_bad/placed.v $(EQUIV_DIR)/spares_bad/placed_bad.v
	$(call expect_failure,drop-spares-bad,python3 scripts/drop_spares.py --top cva $(EQUIV_DIR)/spares_bad/placed_bad.v \
	    $(EQUIV_DIR)/spares_bad/placed_out.v,the netlist with a spare output on a logic net)
