# Four-state check of the control outputs in Poppy

XCHECK_DIR = build/checks/xcheck
XCHECK_CELLS = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
XCHECK_FLAGS = --top xcheck_tb --timescale 1ns/1ps --threads 1 --build-threads 2 --seed 1
XCHECK_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: check-xcheck check-xcheck-bad check-xcheck-synth check-xcheck-final check-scan-fourstate check-scan-fourstate-bad

# Run the harness: $(1) folder, $(2) design and cell files, $(3) more options
define xcheck_run
	@mkdir -p $(1)
	@( ls models/*.v; for file in $(2); do echo $$file; done; echo tests/xcheck_tb.sv ) | sed '/^-v$$/{N;s/\n/ /}' > $(1)/files.f
	@echo "check-xcheck: simulating $(lastword $(2)) and its models in four states ($(1)/files.f)"
	@poppy sim -f $(1)/files.f $(XCHECK_FLAGS) $(3) > $(1)/xcheck.log 2>&1; code=$$?; \
	grep -E '^(xcheck|XCHECK)' $(1)/xcheck.log; \
	if [ $$code -eq 0 ] && grep -qx 'XCHECK PASS' $(1)/xcheck.log && ! grep -q 'XCHECK FAIL' $(1)/xcheck.log; then \
		echo "check-xcheck: pass"; \
	else \
		echo "check-xcheck: FAIL (exit $$code, $$(grep -m 1 -E 'ERROR|Error|XCHECK FAIL' $(1)/xcheck.log))"; exit 1; \
	fi
endef

check-xcheck: tests/xcheck_tb.sv $(XCHECK_RTL)
	$(call xcheck_run,$(XCHECK_DIR)/rtl,-v $(XCHECK_CELLS) $(XCHECK_RTL))

# Show the check failing on RTL whose write response valid register has no reset
check-xcheck-bad: tests/xcheck_tb.sv tests/cases/xcheck_no_reset.patch $(XCHECK_RTL)
	@rm -rf $(XCHECK_DIR)/bad && mkdir -p $(XCHECK_DIR)/bad/rtl
	cp $(XCHECK_RTL) $(XCHECK_DIR)/bad/rtl/
	patch -s -p1 -d $(XCHECK_DIR)/bad < tests/cases/xcheck_no_reset.patch
	@if $(MAKE) --no-print-directory xcheck-bad-run; then \
		echo "check-xcheck-bad: the check passed the RTL without the reset"; exit 1; \
	elif ! grep -q '^xcheck: axil_bvalid unknown' $(XCHECK_DIR)/bad/xcheck.log; then \
		echo "check-xcheck-bad: the check failed, but not on axil_bvalid"; exit 1; \
	else \
		echo "check-xcheck-bad: the check failed on the RTL without the reset, as it must"; \
	fi

.PHONY: xcheck-bad-run
xcheck-bad-run:
	$(call xcheck_run,$(XCHECK_DIR)/bad,-v $(XCHECK_CELLS) $(addprefix $(XCHECK_DIR)/bad/rtl/,$(notdir $(XCHECK_RTL))))

# Netlists
# The kit ships RVT models only, so every LVT and SLVT cell gets a wrapper around
# its RVT model.
XCHECK_KIT_MODELS = $(foreach group,AO OA INVBUF SIMPLE,$(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_$(group)_RVT_TT_201020.v) \
    $(XCHECK_CELLS)

define xcheck_netlist
	@mkdir -p $(1)
	python3 scripts/cell_aliases.py --netlist $(2) --kit $(XCHECK_KIT_MODELS) --out $(1)/cell_aliases.v
	$(call xcheck_run,$(1),$(1)/cell_aliases.v $(addprefix -v ,$(XCHECK_KIT_MODELS)) $(2),-nospecify)
endef

check-xcheck-synth: tests/xcheck_tb.sv $(RESULTS)/1_synth.v
	$(call xcheck_netlist,$(XCHECK_DIR)/synth,$(RESULTS)/1_synth.v)

check-xcheck-final: tests/xcheck_tb.sv $(RESULTS)/6_final.v
	$(call xcheck_netlist,$(XCHECK_DIR)/final,$(RESULTS)/6_final.v)

# Scan shift in four states with the kit's flop models, beside the check in Verilator
# $(1) variant of the scan check's netlist
define scan_fourstate
	@mkdir -p $(SCAN_DIR)/$(1)/fourstate
	python3 scripts/scan_chains.py --netlist $(SCAN_DIR)/$(1)/netlist.v --report $(REPORTS)/scan_chains.txt \
	    --plusargs $(SCAN_DIR)/$(1)/fourstate/chains.args > $(SCAN_DIR)/$(1)/fourstate/trace.log || true
	@test -s $(SCAN_DIR)/$(1)/fourstate/chains.args || { cat $(SCAN_DIR)/$(1)/fourstate/trace.log; exit 1; }
	python3 scripts/cell_aliases.py --netlist $(SCAN_DIR)/$(1)/netlist.v --kit $(XCHECK_KIT_MODELS) \
	    --out $(SCAN_DIR)/$(1)/fourstate/cell_aliases.v
	@( ls models/*.v; echo $(SCAN_DIR)/$(1)/fourstate/cell_aliases.v; for model in $(XCHECK_KIT_MODELS); do echo "-v $$model"; done; \
	   echo $(SCAN_DIR)/$(1)/netlist.v; echo tests/scan_shift_tb.sv ) > $(SCAN_DIR)/$(1)/fourstate/files.f
	@echo "check-scan-fourstate: shifting through $(SCAN_DIR)/$(1)/netlist.v in four states"
	@poppy sim -f $(SCAN_DIR)/$(1)/fourstate/files.f --top scan_shift_tb --timescale 1ns/1ps --threads 1 --seed 1 -nospecify \
	    $$(cat $(SCAN_DIR)/$(1)/fourstate/chains.args) > $(SCAN_DIR)/$(1)/fourstate/shift.log 2>&1; code=$$?; \
	grep -E '^(scan|SCAN)' $(SCAN_DIR)/$(1)/fourstate/shift.log; \
	if [ $$code -eq 0 ] && grep -qx 'SCAN PASS' $(SCAN_DIR)/$(1)/fourstate/shift.log; then \
		echo "check-scan-fourstate: pass"; \
	else \
		echo "check-scan-fourstate: FAIL (exit $$code)"; exit 1; \
	fi
endef

check-scan-fourstate: $(SCAN_DIR)/final/netlist.v tests/scan_shift_tb.sv
	$(call scan_fourstate,final)

# Show the check failing on the netlist with the cfg_clk chain cut
check-scan-fourstate-bad: $(SCAN_DIR)/cut/netlist.v tests/scan_shift_tb.sv
	@if $(MAKE) --no-print-directory scan-fourstate-cut; then \
		echo "check-scan-fourstate-bad: the check passed the cut netlist"; exit 1; \
	else \
		echo "check-scan-fourstate-bad: the check failed on the cut netlist, as it must"; \
	fi

.PHONY: scan-fourstate-cut
scan-fourstate-cut:
	$(call scan_fourstate,cut)
