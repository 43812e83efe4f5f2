# Equivalence of the placed netlist with the RTL

# The checker refuses paths through a link and inputs in its own folder, so it runs
# in the real build folder with its inputs one folder below.
EQUIV_DIR = $(realpath $(FLOW_DIR))/equiv
EQUIV_LIBS = $(SYNTH_SLOW_LIBS) $(foreach macro,$(SYNTH_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
EQUIV_STAGES = $(realpath $(REPORTS))/stages
comma = ,

.PHONY: equiv
equiv: $(DONE)/place
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in $(EQUIV_DIR)/out
	@echo "equiv: reference from $(words $(RTL_FILES)) RTL files"
	gatesyn ref --top cva $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --remove-port scan_out \
	    -o $(EQUIV_DIR)/in/ref.v --findings $(EQUIV_DIR)/in/findings.txt $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1
	@echo "equiv: placed netlist"
	CVA_ODB=$(abspath $(RESULTS)/3_place.odb) CVA_NETLIST=$(EQUIV_DIR)/placed.v \
	    $(LAYOUT_SHELL) flow/write_netlist.tcl > $(EQUIV_DIR)/netlist.log 2>&1
	python3 scripts/drop_ports.py --top cva --port scan_out $(EQUIV_DIR)/placed.v $(EQUIV_DIR)/in/net.v
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: cva"; \
	   echo "verilog_design2_top: cva"; \
	   echo "liberty_files: [$(subst $() ,$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]"; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: [core_clk, cfg_clk]"; \
	   echo "control_rule: off"; \
	   echo "constants: {scan_en: 0, test_mode: 0}"; \
	   echo "reset: {core_rst_n: 0, cfg_rst_n: 0}"; \
	   echo "reset_cycles: 4"; \
	   echo "hints: ['$(EQUIV_STAGES)']"; \
	   echo "budget_wall_s: 1500"; \
	   echo "threads: $(THREADS)"; \
	   echo "report_json: out/report.json"; \
	   echo "log_file: out/equiv.log"; } > $(EQUIV_DIR)/job.yaml
	@echo "equiv: proving the placed netlist against the RTL"
	cd $(EQUIV_DIR) && eqcheck --config job.yaml > out/verdict.txt 2>&1; status=$$?; \
	    tail -3 out/verdict.txt; \
	    if [ $$status -ne 0 ]; then echo "equiv: FAIL (exit $$status)"; exit 1; fi; \
	    echo "equiv: PASS"
