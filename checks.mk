# Own checks of the routed design

CHECKS_DIR = build/checks
CHECK_THREADS ?= 4
FINAL_NETLIST = $(RESULTS)/6_final.v
FINAL_DEF = $(RESULTS)/6_final.def

.PHONY: own-checks own-checks-bad check-scan check-scan-bad check-skew check-skew-bad check-grade check-grade-bad \
    check-clock-transition check-clock-transition-bad check-clock-wiring-bad \
    check-slvt check-slvt-bad check-floorplan-placed check-clock-wiring

# Run every check, and report each one's verdict before failing
OWN_CHECKS = check-scan check-scan-fourstate check-xcheck check-xcheck-synth check-xcheck-final check-skew check-clock-transition check-grade check-slvt check-floorplan-placed check-clock-wiring $(OWN_CHECKS_EXTRA)
# Refuse make -i, which passes the ignore flag to each check and turns every
# verdict into a pass
own-checks:
	@case "$(filter-out -% %=%,$(firstword $(MAKEFLAGS)))" in *i*) \
		echo "own-checks: refused under make -i, whose checks cannot fail"; exit 1;; esac; \
	status=0; \
	for check in $(OWN_CHECKS); do \
		echo "own-checks: $$check"; \
		if $(MAKE) --no-print-directory $$check; then \
			echo "own-checks: $$check passed"; \
		else \
			echo "own-checks: $$check FAILED"; status=1; \
		fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "own-checks: PASS"; else echo "own-checks: FAIL"; fi; \
	exit $$status

# Run every check on its bad input
OWN_BAD_CHECKS = check-scan-bad check-scan-fourstate-bad check-xcheck-bad check-skew-bad check-clock-transition-bad check-grade-bad check-slvt-bad check-clock-wiring-bad
own-checks-bad:
	@status=0; \
	for check in $(OWN_BAD_CHECKS); do \
		echo "own-checks-bad: $$check"; \
		$(MAKE) --no-print-directory $$check || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "own-checks-bad: every check failed on its bad input"; \
	else echo "own-checks-bad: FAIL"; fi; \
	exit $$status

# Expect a check to fail on its bad input: $(1) target, $(2) command, $(3) bad input
# Make each of the targets $(2) in turn, print "$(1): TARGET passed" or "FAILED",
# and set the shell's status to 1 on any failure, so that every verdict is printed
# before the caller fails
define run_targets
for target in $(2); do if $(MAKE) --no-print-directory $$target; then echo "$(1): $$target passed"; else echo "$(1): $$target FAILED"; status=1; fi; done
endef

define expect_failure
	@if $(2); then \
		echo "$(1): the check passed $(3)"; exit 1; \
	else \
		echo "$(1): the check failed on $(3), as it must"; \
	fi
endef

# The configuration whose modes and constraints the timer sessions of the checks
# read: the mission's, or a speed grade's
CHECK_CONFIG ?= signoff/cva.toml

# Scan shift simulation

# The kit's models of the scan flops and clock gates shift through a whole chain in
# one edge in Verilator, so the project's own models of those cells replace them.
SCAN_DIR = $(CHECKS_DIR)/scan
SCAN_CELLS = tests/cells/asap7_seq_cells.v
SCAN_KIT_MODELS = $(foreach group,AO OA INVBUF SIMPLE,$(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_$(group)_RVT_TT_201020.v)
SCAN_VERILATOR = verilator --binary --timing -j $(CHECK_THREADS) --x-assign unique --x-initial unique \
    --top-module scan_shift_tb -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD

$(SCAN_DIR)/final/netlist.v: $(FINAL_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

$(SCAN_DIR)/cut/netlist.v: $(FINAL_NETLIST) tests/cases/scan_cut.sed
	@mkdir -p $(@D)
	sed -f tests/cases/scan_cut.sed $< > $@
	@if cmp -s $< $@; then echo "check-scan-bad: the cut matched nothing in the netlist"; exit 1; fi

$(SCAN_DIR)/%/scan_shift_tb: $(SCAN_DIR)/%/netlist.v tests/scan_shift_tb.sv $(SCAN_CELLS) scripts/cell_aliases.py $(wildcard models/*.v)
	python3 scripts/cell_aliases.py --netlist $< --kit $(SCAN_KIT_MODELS) --own $(SCAN_CELLS) --out $(@D)/cell_aliases.v
	@echo "check-scan: building the simulation of $<"
	$(SCAN_VERILATOR) -Mdir $(@D)/obj -o ../scan_shift_tb $(SCAN_CELLS) $(@D)/cell_aliases.v \
	    $(addprefix -v ,$(SCAN_KIT_MODELS)) $(wildcard models/*.v) $< tests/scan_shift_tb.sv \
	    > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

# Trace the chains against the stitching report, then shift through them: $(1) variant
define scan_run
	python3 scripts/scan_chains.py --netlist $(SCAN_DIR)/$(1)/netlist.v --report $(REPORTS)/scan_chains.txt \
	    --plusargs $(SCAN_DIR)/$(1)/chains.args && trace=pass || trace=fail; \
	$(SCAN_DIR)/$(1)/scan_shift_tb +verilator+rand+reset+2 +verilator+seed+1 $$(cat $(SCAN_DIR)/$(1)/chains.args) \
	    > $(SCAN_DIR)/$(1)/shift.log 2>&1 && simulation=pass || simulation=fail; \
	grep -E '^(scan|SCAN)' $(SCAN_DIR)/$(1)/shift.log; \
	[ "$$(grep -v '^- ' $(SCAN_DIR)/$(1)/shift.log | tail -1)" = "SCAN PASS" ] || simulation=fail; \
	echo "check-scan: trace $$trace and simulation $$simulation"
endef

check-scan: $(SCAN_DIR)/final/scan_shift_tb
	@$(call scan_run,final) | tee $(SCAN_DIR)/final/verdict.txt
	@grep -qx 'check-scan: trace pass and simulation pass' $(SCAN_DIR)/final/verdict.txt

# Show both parts failing on a netlist with the cfg_clk chain cut
check-scan-bad: $(SCAN_DIR)/cut/scan_shift_tb
	@$(call scan_run,cut) | tee $(SCAN_DIR)/cut/verdict.txt
	$(call expect_failure,check-scan-bad,! grep -qx 'check-scan: trace fail and simulation fail' $(SCAN_DIR)/cut/verdict.txt,the cut netlist)

# Core skew

# The flow's clock report gives each clock's register arrival at both corners.
$(REPORTS)/clock_report.txt: THREADS = $(CHECK_THREADS)
$(REPORTS)/clock_report.txt: $(RESULTS)/5_route.odb flow/clock_report.tcl
	@echo "check-skew: writing the clock report of the routed design"
	$(LAYOUT) run RUN_SCRIPT=$(abspath flow/clock_report.tcl) RUN_LOG_NAME_STEM=clock_report > $(FLOW_DIR)/logs/clock_report.log 2>&1

SKEW_CHECK = python3 scripts/check_skew.py --report $(REPORTS)/clock_report.txt --routed $(RESULTS)/5_route.odb

check-skew: $(REPORTS)/clock_report.txt
	$(SKEW_CHECK) --limit-ps 80

# Show the check failing at a limit of 1 ps
check-skew-bad: $(REPORTS)/clock_report.txt
	$(call expect_failure,check-skew-bad,$(SKEW_CHECK) --limit-ps 1,a limit of 1 ps)

# Clock transition

# Sign-off's electrical check holds a clock-tree pin of a propagated clock to the
# data limit, so every pin of the clock network is held to the clock limit here, in
# every mode at SS, on the timer's own extraction of the final layout.
CLOCK_TRANSITION_DIR = $(CHECKS_DIR)/clock_transition
CLOCK_TRANSITION_CHECK = python3 scripts/check_clock_transition.py --config $(CHECK_CONFIG) --def $(FINAL_DEF) \
    --netlist $(FINAL_NETLIST) --platform $(PLATFORM_DIR) --threads $(CHECK_THREADS)

check-clock-transition: $(FINAL_DEF) $(FINAL_NETLIST)
	$(CLOCK_TRANSITION_CHECK) --out $(CLOCK_TRANSITION_DIR)/final --limit-ps 70

# Show the check failing at a limit of 40 ps
check-clock-transition-bad: $(FINAL_DEF) $(FINAL_NETLIST)
	$(call expect_failure,check-clock-transition-bad,$(CLOCK_TRANSITION_CHECK) --out $(CLOCK_TRANSITION_DIR)/bad --limit-ps 40,a limit of 40 ps)

# Grade derates and transition limits

# Each mode's committed SDC is read in one timer session a corner, with the
# variables that sign-off sets, and the constraints in force are written back.
GRADE_DIR = $(CHECKS_DIR)/grade
GRADE_CHECK = python3 scripts/check_grade.py --config $(CHECK_CONFIG) --netlist $(FINAL_NETLIST) \
    --platform $(PLATFORM_DIR) --threads $(CHECK_THREADS)

check-grade: $(FINAL_NETLIST) scripts/grade_session.tcl scripts/timed_layout.tcl
	$(GRADE_CHECK) --out $(GRADE_DIR)/final

# Show the check failing on a copy of the grade with the slow late data derate loosened
check-grade-bad: $(FINAL_NETLIST) scripts/grade_session.tcl scripts/timed_layout.tcl tests/cases/grade_loose.sed
	@rm -rf $(GRADE_DIR)/bad && mkdir -p $(GRADE_DIR)/bad/constraints $(GRADE_DIR)/bad/$(CONSTRAINTS_DIR)
	cp constraints/* $(GRADE_DIR)/bad/constraints/
	cp $(CONSTRAINTS_DIR)/* $(GRADE_DIR)/bad/$(CONSTRAINTS_DIR)/
	sed -f tests/cases/grade_loose.sed constraints/cva_grade.tcl > $(GRADE_DIR)/bad/constraints/cva_grade.tcl
	@if cmp -s constraints/cva_grade.tcl $(GRADE_DIR)/bad/constraints/cva_grade.tcl; then \
	    echo "check-grade-bad: the change matched nothing in the grade"; exit 1; fi
	$(call expect_failure,check-grade-bad,$(GRADE_CHECK) --sdc-root $(GRADE_DIR)/bad --out $(GRADE_DIR)/bad,the loosened grade)

# SLVT share

check-slvt: $(FINAL_DEF)
	python3 scripts/check_slvt.py --def $< --limit-pct 32

# Show the check failing on a DEF whose inverters and buffers are all SLVT
check-slvt-bad: $(FINAL_DEF) tests/cases/slvt_bad.sed
	@mkdir -p $(CHECKS_DIR)/slvt
	sed -f tests/cases/slvt_bad.sed $< > $(CHECKS_DIR)/slvt/6_final_bad.def
	$(call expect_failure,check-slvt-bad,python3 scripts/check_slvt.py --def $(CHECKS_DIR)/slvt/6_final_bad.def --limit-pct 32,the doctored DEF)

# Floorplan and clock wire checks of the flow
# Both read the stage results as they stand, so that no check starts a layout run.
FLOORPLAN_SETTINGS ?= flow/config.mk
check-floorplan-placed: $(RESULTS)/3_place.def $(RESULTS)/2_floorplan.def
	python3 scripts/check_floorplan.py --placed $(RESULTS)/3_place.def --floorplan $(RESULTS)/2_floorplan.def \
	    $(addprefix --config ,$(FLOORPLAN_SETTINGS))

check-clock-wiring: $(RESULTS)/5_route.def
	python3 scripts/clock_wiring.py --def $<

# Show the check failing on a routed DEF with a 9.3 um M5 run from a trunk driver
check-clock-wiring-bad: $(RESULTS)/5_route.def tests/cases/clock_wiring_long_access.py
	@mkdir -p $(CHECKS_DIR)/clock_wiring
	python3 tests/cases/clock_wiring_long_access.py $< $(CHECKS_DIR)/clock_wiring/5_route_bad.def
	$(call expect_failure,check-clock-wiring-bad,python3 scripts/clock_wiring.py --def $(CHECKS_DIR)/clock_wiring/5_route_bad.def,the DEF with the long run)

# The simulator's targets of the own checks
-include tools/checks_sim.mk
