# Release 2.0.2: release 2.0.1's layout as released, with its hand-off parasitics,
# timing views and stand-alone constraints written again from the ECO's database,
# which now carries the platform's layer and via resistance (rel201/rel201.mk)

REL202_DIR = build/rel202
REL202_ISSUED = $(REL202_DIR)/issued
REL201_SIGNOFF_DIR = build/rel201/signoff

# Release 2.0.1's own sign-off, run again on the rebuilt layout into a folder of its
# own, which the parasitics check takes as its reference
.PHONY: rel201-signoff-run
rel201-signoff-run: rel201-layout
	$(REL201_SIGNOFF) --out $(REL201_SIGNOFF_DIR)

# Hand-off views and checks of release 2.0.2. The netlist and abstract come out as
# release 2.0.1 issued them, since the layout is the same.
.PHONY: rel202-handoff rel202-check-spef rel202-check-spef-bad rel202-check-views rel202-check-handoff-sdc \
    rel202-issued-spef rel202-signoff
rel202-handoff: rel201-handoff

rel202-check-views: rel201-check-views

rel202-check-handoff-sdc: rel202-handoff
	@$(MAKE) --no-print-directory check-handoff-sdc $(REL201_VIEWS)

rel202-check-spef: rel202-handoff
	@$(MAKE) --no-print-directory check-spef $(REL201_VIEWS) SPEF_REFERENCE_DIR=$(REL201_SIGNOFF_DIR)

# The parasitics as release 2.0.1 issued them: the same session on a database read
# from the final DEF without the resistance settings
REL202_ISSUED_SPEFS = $(foreach corner,$(SPEF_CORNERS),$(REL202_ISSUED)/cva_$(corner).spef)
rel202-issued-spef: $(REL202_ISSUED_SPEFS)

$(REL202_ISSUED_SPEFS) &: $(REL201_DONE)/layout flow/eco_database.tcl flow/write_spef.tcl
	@mkdir -p $(REL202_ISSUED)
	CVA_ECO_LEFS="$(REL201_LEFS)" CVA_DEF=$(abspath $(REL201_RESULTS)/6_final.def) CVA_ECO_RC= \
	    CVA_ODB=$(abspath $(REL202_ISSUED)/6_final.odb) CVA_NETLIST=$(abspath $(REL202_ISSUED)/6_final.v) \
	    $(LAYOUT_SHELL) flow/eco_database.tcl > $(REL202_ISSUED)/database.log 2>&1 || { tail -20 $(REL202_ISSUED)/database.log; exit 1; }
	@grep '^eco_database:' $(REL202_ISSUED)/database.log
	CVA_ODB=$(abspath $(REL202_ISSUED)/6_final.odb) CVA_SPEF_DIR=$(abspath $(REL202_ISSUED)) CVA_SPEF_MODELS='$(SPEF_MODELS)' \
	    CVA_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	    $(LAYOUT_SHELL) flow/write_spef.tcl > $(REL202_ISSUED)/spef.log 2>&1 || { tail -20 $(REL202_ISSUED)/spef.log; exit 1; }
	@grep '^write_spef:' $(REL202_ISSUED)/spef.log

# Show the parasitics check failing on the hand-off as release 2.0.1 issued it, and
# refusing a reference whose record names another DEF or loaded another count of nets
REL202_WRONG_REFERENCE = $(REL202_DIR)/wrong_reference
define rel202_wrong_reference
	@rm -rf $(REL202_WRONG_REFERENCE)/$(1) && mkdir -p $(REL202_WRONG_REFERENCE)/$(1)
	ln -s $(abspath $(REL201_SIGNOFF_DIR))/parasitics $(REL202_WRONG_REFERENCE)/$(1)/parasitics
	python3 tests/cases/signoff_record_other_def.py $(1) $(REL201_SIGNOFF_DIR)/report.json $(REL202_WRONG_REFERENCE)/$(1)/report.json
	$(call expect_failure,rel202-check-spef-bad,$(MAKE) --no-print-directory check-spef $(REL201_VIEWS) \
	    SPEF_REFERENCE_DIR=$(REL202_WRONG_REFERENCE)/$(1),$(2))
endef

rel202-check-spef-bad: $(REL202_ISSUED_SPEFS) rel202-handoff tests/cases/signoff_record_other_def.py
	$(call expect_failure,rel202-check-spef-bad,$(MAKE) --no-print-directory check-spef $(REL201_VIEWS) \
	    SPEF_REFERENCE_DIR=$(REL201_SIGNOFF_DIR) SPEF_CHECKED="$(foreach corner,$(SPEF_CORNERS),$(corner)=$(REL202_ISSUED)/cva_$(corner).spef)",the parasitics as issued)
	$(call rel202_wrong_reference,def,a reference whose record names another DEF)
	$(call rel202_wrong_reference,nets,a reference whose parasitics check loaded another count of nets)
	@rm -rf $(REL202_WRONG_REFERENCE)/none && mkdir -p $(REL202_WRONG_REFERENCE)/none
	$(call expect_failure,rel202-check-spef-bad,$(MAKE) --no-print-directory check-spef $(REL201_VIEWS) \
	    SPEF_REFERENCE_DIR=$(REL202_WRONG_REFERENCE)/none,an empty reference folder)

# The re-issue: release 2.0.1's sign-off into its own folder, then the parasitics
# check against it, its failing runs, the views against flat timing and the
# stand-alone constraints against the project's. Every verdict is printed before
# the target fails.
rel202-signoff: release-checksums-2.0.1 rel202-handoff
	@status=0; \
	$(MAKE) --no-print-directory rel201-signoff-run || status=1; \
	$(call run_targets,rel202-signoff,rel202-check-spef rel202-check-spef-bad rel202-check-views rel202-check-handoff-sdc); \
	exit $$status

# Release 2.0.1's GDS as rebuilt against a kept copy of it as released, by a
# geometric XOR of every layer; the file carries its write date, so its checksum
# cannot show it unchanged. The failing run holds release 2.0's GDS to it.
REL202_RELEASED_GDS ?= $(REL202_DIR)/released/6_final.gds
REL202_XOR = strmxor -u -n 4

.PHONY: rel202-gds-xor rel202-gds-xor-bad
rel202-gds-xor: rel201-layout
	@if [ ! -f $(REL202_RELEASED_GDS) ]; then echo "rel202-gds-xor: FAIL: no kept GDS $(REL202_RELEASED_GDS)"; exit 1; fi
	$(REL202_XOR) $(REL202_RELEASED_GDS) $(REL201_RESULTS)/6_final.gds > $(REL202_DIR)/gds_xor.log 2>&1; \
	    status=$$?; tail -20 $(REL202_DIR)/gds_xor.log; \
	    if [ $$status -eq 0 ]; then echo "rel202-gds-xor: no difference on any layer"; else echo "rel202-gds-xor: FAIL (exit $$status)"; exit 1; fi

rel202-gds-xor-bad: rel2-gds rel201-layout
	$(call expect_failure,rel202-gds-xor-bad,$(REL202_XOR) $(REL2_RESULTS)/6_final.gds $(REL201_RESULTS)/6_final.gds > $(REL202_DIR)/gds_xor_bad.log 2>&1,release 2.0's GDS against release 2.0.1's)

# The parasitics check on the hand-off of releases 1.0.1, 1.1 and 2.0, run once for
# the record: sign-off's extraction alone of each layout into a folder of its own,
# then the check of that release's hand-off against it
EARLIER_SPEF_RUNS = flow:cva.toml:: eco:cva_eco.toml:$(ECO_DIR):$(ECO_HANDOFF_DIR) \
    rel2:cva_rel2.toml:$(REL2_DIR):$(REL2_HANDOFF_DIR)

.PHONY: spef-check-earlier
spef-check-earlier: release-checksums-2.0
	@status=0; \
	for run in $(EARLIER_SPEF_RUNS); do \
	    release=$$(echo $$run | cut -d: -f1); config=$$(echo $$run | cut -d: -f2); \
	    flow=$$(echo $$run | cut -d: -f3); handoff=$$(echo $$run | cut -d: -f4); \
	    reference=build/$$release/signoff-spef; \
	    echo "spef-check-earlier: $$config: sign-off's extraction into $$reference"; \
	    signoff run signoff/$$config --only parasitics --out $$reference > $$reference.log 2>&1; \
	    tail -1 $$reference.log; \
	    if $(MAKE) --no-print-directory check-spef SPEF_REFERENCE_DIR=$$reference HANDOFF_LAYOUT= \
	        $${flow:+FLOW_DIR=$$flow} $${handoff:+HANDOFF_DIR=$$handoff}; then \
	        echo "spef-check-earlier: $$config passed"; \
	    else echo "spef-check-earlier: $$config FAILED"; status=1; fi; \
	done; \
	exit $$status
