# Hand-off views

HANDOFF_DIR = build/handoff
VIEW_VTS = LVT RVT SLVT
view_libs = $(foreach vt,$(VIEW_VTS),$(foreach kind,AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(kind))) \
    $(foreach macro,$(SYNTH_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

.PHONY: handoff
handoff: $(DONE)/gds
	@mkdir -p $(HANDOFF_DIR)
	@echo "handoff: GDS, netlist, SPEF and constraints"
	cp $(RESULTS)/6_final.gds $(HANDOFF_DIR)/cva.gds
	cp $(RESULTS)/6_final.spef $(HANDOFF_DIR)/cva.spef
	cp constraints/cva_func.sdc constraints/cva_functional.tcl constraints/cva_shift.sdc constraints/cva_ports.tcl constraints/cva_grade.tcl \
	    constraints/cva_budgets.tcl $(HANDOFF_DIR)/
	@echo "handoff: abstract"
	CVA_ODB=$(abspath $(RESULTS)/6_final.odb) CVA_LEF=$(abspath $(HANDOFF_DIR)/cva.lef) \
	    CVA_NETLIST=$(abspath $(HANDOFF_DIR)/cva.v) \
	    $(LAYOUT_SHELL) flow/write_abstract.tcl > $(HANDOFF_DIR)/abstract.log 2>&1
	@# Write each corner's view in a session of its own: with both corners loaded the fast
	@# view takes the slow clock-to-output delays and hides hold at the level above.
	@for corner in SS:slow FF:fast; do \
	    name=$${corner%%:*}; role=$${corner##*:}; \
	    echo "handoff: timing view $$name"; \
	    if [ $$name = SS ]; then libs="$(call view_libs,SS)"; else libs="$(call view_libs,FF)"; fi; \
	    CVA_ODB=$(abspath $(RESULTS)/6_final.odb) CVA_SPEF=$(abspath $(RESULTS)/6_final.spef) \
	    CVA_SDC=$(abspath constraints/cva_func.sdc) CVA_VIEW_LIBS="$$libs" CVA_VIEW_ROLE=$$role \
	    CVA_VIEW_CORNER=$$name CVA_VIEW_LIB=$(abspath $(HANDOFF_DIR))/cva_$$name.lib \
	        $(LAYOUT_SHELL) flow/write_views.tcl > $(HANDOFF_DIR)/view_$$name.log 2>&1 \
	        || { tail -5 $(HANDOFF_DIR)/view_$$name.log; exit 1; }; \
	done
	@# The per-layer report of clock wire goes with the views; own-checks holds its verdict.
	@echo "handoff: clock wire by layer"
	@python3 scripts/clock_wiring.py --def $(RESULTS)/5_route.def > $(HANDOFF_DIR)/clock_wiring.txt; \
	    echo "handoff: clock wiring report written, its check exits $$? ($$(tail -1 $(HANDOFF_DIR)/clock_wiring.txt))"
	@ls $(HANDOFF_DIR)

# Picture of the routed layout for the README
pictures: runs/pictures/cva_routed.png

runs/pictures/cva_routed.png: $(DONE)/gds flow/picture.tcl
	@mkdir -p $(dir $@)
	CVA_DEF=$(abspath $(RESULTS)/6_final.def) CVA_IMAGE=$(abspath $@) CVA_RESOLUTION=0.5 \
	    QT_QPA_PLATFORM=offscreen $(PICTURE_EXE) -no_init -exit flow/picture.tcl > $(FLOW_DIR)/logs/picture_routed.log 2>&1
