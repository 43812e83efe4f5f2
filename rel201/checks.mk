# Own checks of release 2.0.1

.PHONY: check-eco-spare-cells check-eco-spare-cells-bad check-eco-spare-cover check-eco-chains check-eco-chains-bad \
    rel201-checks-synthetic

# The folders are those of rel201/rel201.mk. These checks read the ECO layout as it
# stands, so that no check starts a layout run. A missing input makes the scripts fail.
REL201_RESULTS ?= build/rel201/flow/results/asap7/cva/base
REL201_REPORTS ?= build/rel201/flow/reports/asap7/cva/base
REL201_CHECKS_DIR ?= build/rel201/checks

# Spare cells
# The mix, cover and tie load are release 2.0's. On the ECO layout a used spare is
# listed and the cover of the free ones is a figure.
REL201_SPARE_SETTINGS ?= rel2/config.mk
REL201_SPARE_DEF = $(REL201_RESULTS)/6_final.def
REL201_SPARE_DIR = $(REL201_CHECKS_DIR)/spare_cells
REL201_SPARE_CHECK = python3 scripts/check_spare_cells.py --config $(REL201_SPARE_SETTINGS) --eco \
    --chains $(REL201_REPORTS)/scan_chains.txt

check-eco-spare-cells: scripts/check_spare_cells.py
	$(REL201_SPARE_CHECK) --def $(REL201_SPARE_DEF)

# Make one fault of the free spares with tests/cases/spare_fault.py and expect the
# check to fail on that fault alone: $(1) kind, $(2) description, $(3) fault line, $(4) verdict
define rel201_spare_case
	@mkdir -p $(REL201_SPARE_DIR)
	python3 tests/cases/spare_fault.py $(1) $(REL201_SPARE_DEF) $(REL201_SPARE_DIR)/fault_$(1).def
	$(call expect_failure,check-eco-spare-cells-bad,$(call rel2_logged,$(REL201_SPARE_CHECK) --def $(REL201_SPARE_DIR)/fault_$(1).def,$(REL201_SPARE_DIR)/fault_$(1).log),$(2))
	@grep -q '^check_spare_cells:   $(3)$$' $(REL201_SPARE_DIR)/fault_$(1).log && \
	grep -qx 'check_spare_cells: FAIL ($(4))' $(REL201_SPARE_DIR)/fault_$(1).log || { \
	    echo "check-eco-spare-cells-bad: the verdict on $(2) does not name that fault alone"; exit 1; }
endef

# Show the check failing on a free spare input off its tie net, a free spare output
# with a load and a tie net one input over its limit
check-eco-spare-cells-bad: scripts/check_spare_cells.py tests/cases/spare_fault.py tests/cases/net_edits.py
	$(call rel201_spare_case,input,the DEF with a free spare input on a logic net,inputs: .* off its tie net.* and every output of .* is open,inputs 1)
	$(call rel201_spare_case,output,the DEF with a free spare output loaded,outputs: .* with every input tied,outputs 1)
	$(call rel201_spare_case,tie,the DEF with a tie net over its load,ties: .* ties 34 inputs on .* limit 33,ties 1)

# Show the cover figure naming SDFHx1 once every spare flop near u_cfg is taken; the
# check still passes, since the 30 um cover binds release 2.0 alone
check-eco-spare-cover: scripts/check_spare_cells.py tests/cases/spare_flops_taken.py tests/cases/net_edits.py
	@mkdir -p $(REL201_SPARE_DIR)
	python3 tests/cases/spare_flops_taken.py $(REL201_SPARE_DEF) $(REL201_SPARE_DIR)/flops_taken.def
	@$(call rel2_logged,$(REL201_SPARE_CHECK) --def $(REL201_SPARE_DIR)/flops_taken.def,$(REL201_SPARE_DIR)/flops_taken.log)
	@grep -q '^check_spare_cells: SDFHx1 no longer reaches every u_cfg cell within 30 um' $(REL201_SPARE_DIR)/flops_taken.log || { \
	    echo "check-eco-spare-cover: the figure does not say that SDFHx1 no longer covers u_cfg"; exit 1; }
	@echo "check-eco-spare-cover: the check passed and its figure names SDFHx1 near u_cfg"

# Scan chains of the routed layout
# The floorplan check traces the chains on the final DEF, since the ECO stitches the
# used spare flop by metal after placement.
REL201_FLOORPLAN_SETTINGS ?= flow/config.mk rel2/config.mk
REL201_CHAIN_DIR = $(REL201_CHECKS_DIR)/chains
REL201_CHAIN_CHECK = python3 scripts/check_floorplan.py $(addprefix --config ,$(REL201_FLOORPLAN_SETTINGS)) --scan

check-eco-chains: scripts/check_floorplan.py
	$(REL201_CHAIN_CHECK) $(REL201_RESULTS)/6_final.def

# Show the chain test failing on the ECO layout with its used spare flop taken off its
# chain, and naming that flop
check-eco-chains-bad: scripts/check_floorplan.py tests/cases/spare_flop_unstitched.py tests/cases/net_edits.py
	@mkdir -p $(REL201_CHAIN_DIR)
	python3 tests/cases/spare_flop_unstitched.py $(REL201_RESULTS)/6_final.def $(REL201_CHAIN_DIR)/unstitched.def
	$(call expect_failure,check-eco-chains-bad,$(call rel2_logged,$(REL201_CHAIN_CHECK) $(REL201_CHAIN_DIR)/unstitched.def,$(REL201_CHAIN_DIR)/unstitched.log),the DEF with the used spare flop off its chain)
	@grep -q '^check_floorplan: spare flops  *FAIL .*used off the chains spare_' $(REL201_CHAIN_DIR)/unstitched.log || { \
	    echo "check-eco-chains-bad: the verdict does not name the spare flop off its chain"; exit 1; }

# The checks above on release 2.0's layout with a spare flop and three spare gates used
# by tests/cases/eco_spare_flop.py, for use while the ECO stage has no layout, with
# the scan trace and the clock transition check of the own checks on its netlist
REL201_SYNTHETIC_DIR ?= $(REL201_CHECKS_DIR)/synthetic
REL201_SYNTHETIC = REL201_RESULTS=$(REL201_SYNTHETIC_DIR)/flow/results/asap7/cva/base \
    REL201_REPORTS=$(REL201_SYNTHETIC_DIR)/flow/reports/asap7/cva/base REL201_CHECKS_DIR=$(REL201_SYNTHETIC_DIR)/checks

rel201-checks-synthetic: tests/cases/eco_spare_flop.py tests/cases/net_edits.py
	@mkdir -p $(REL201_SYNTHETIC_DIR)/flow/results/asap7/cva/base $(REL201_SYNTHETIC_DIR)/flow/reports/asap7/cva/base
	python3 tests/cases/eco_spare_flop.py --def $(REL2_RESULTS)/6_final.def --netlist $(REL2_RESULTS)/6_final.v \
	    --chains $(REL2_REPORTS)/scan_chains.txt --out $(REL201_SYNTHETIC_DIR)/flow/results/asap7/cva/base
	mv $(REL201_SYNTHETIC_DIR)/flow/results/asap7/cva/base/scan_chains.txt $(REL201_SYNTHETIC_DIR)/flow/reports/asap7/cva/base/
	@status=0; \
	for target in check-eco-spare-cells check-eco-spare-cells-bad check-eco-spare-cover check-eco-chains check-eco-chains-bad; do \
		if $(MAKE) --no-print-directory $$target $(REL201_SYNTHETIC); then echo "rel201-checks-synthetic: $$target passed"; \
		else echo "rel201-checks-synthetic: $$target FAILED"; status=1; fi; \
	done; \
	python3 scripts/scan_chains.py --netlist $(REL201_SYNTHETIC_DIR)/flow/results/asap7/cva/base/6_final.v \
	    --report $(REL201_SYNTHETIC_DIR)/flow/reports/asap7/cva/base/scan_chains.txt \
	    --plusargs $(REL201_SYNTHETIC_DIR)/flow/chains.args || status=1; \
	$(MAKE) --no-print-directory check-clock-transition FLOW_DIR=$(REL201_SYNTHETIC_DIR)/flow \
	    CHECKS_DIR=$(REL201_SYNTHETIC_DIR)/checks || status=1; \
	if [ $$status -eq 0 ]; then echo "rel201-checks-synthetic: PASS"; else echo "rel201-checks-synthetic: FAIL"; fi; \
	exit $$status
