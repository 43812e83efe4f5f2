# Release 2.0.1: routing of the changed nets, every other wire of release 2.0 held

# The start is release 2.0's final DEF as it stands, so that no target here starts a
# layout run. A missing DEF makes the scripts fail.
REL201_ROUTE_START ?= $(REL2_RESULTS)/6_final.def
REL201_ROUTE_TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
REL201_ROUTE_LEFS = $(REL201_ROUTE_TECH_LEF) $(ECO_LEFS)
REL201_ROUTE_HELD = M8 M9 V7 V8
REL201_ROUTE_INPUTS = flow/eco_route.tcl scripts/eco_splice.py tools/route_rules.tcl rel201/route.mk

# Router session on a DEF: $(1) DEF, $(2) net list, $(3) report, $(4) log, $(5) more
# variables for the session
rel201_route_session = CVA_ECO_LEFS="$(REL201_ROUTE_LEFS)" CVA_ECO_DEF_IN=$(abspath $(1)) \
    CVA_ECO_NETS=$(abspath $(2)) CVA_ECO_REPORT=$(abspath $(3)) CVA_ROUTER_RULES=$(abspath tools/route_rules.tcl) \
    $(5) $(LAYOUT_SHELL) $(abspath flow/eco_route.tcl) > $(4) 2>&1

# Route the listed nets of a connection DEF with every other net held, splice their
# wiring into it and check the result: $(1) connection DEF, $(2) net list, $(3) final
# DEF, $(4) folder for the scratch files and reports
define rel201_route
	@mkdir -p $(4)
	@echo "rel201-route: routing the $$(grep -c . $(2)) nets of $(2) on $(1)"
	@$(call rel201_route_session,$(1),$(2),$(4)/eco_route.txt,$(4)/eco_route.log,CVA_ECO_DEF_OUT=$(abspath $(4))/eco_routed.def) \
	    || { tail -20 $(4)/eco_route.log; exit 1; }
	@grep '^eco_route:' $(4)/eco_route.log
	python3 scripts/eco_splice.py $(1) $(4)/eco_routed.def $(2) $(REL201_ROUTE_START) \
	    --tech-lef $(REL201_ROUTE_TECH_LEF) --held "$(REL201_ROUTE_HELD)" --out $(3) --report $(4)/eco_splice.txt
	@echo "rel201-route: checking $(3)"
	@$(call rel201_route_session,$(3),$(2),$(4)/eco_final.txt,$(4)/eco_final.log,CVA_ECO_CHECK=1) \
	    || { tail -20 $(4)/eco_final.log; exit 1; }
	@grep '^eco_route:' $(4)/eco_final.log
endef

# Synthetic change: spare gates of one group on two logic nets, a leaf clock net and
# two new nets, routed end to end
REL201_ROUTE_TEST = build/rel201/route-dev/test
REL201_ROUTE_CASE = tests/cases/eco_route_spares.py

.PHONY: rel201-route-test rel201-route-test-bad
rel201-route-test: $(REL201_ROUTE_TEST)/final.def

$(REL201_ROUTE_TEST)/final.def: $(REL201_ROUTE_CASE) $(REL201_ROUTE_INPUTS)
	@mkdir -p $(REL201_ROUTE_TEST)
	python3 $(REL201_ROUTE_CASE) $(REL201_ROUTE_START) $(REL201_ROUTE_TEST)/connection.def $(REL201_ROUTE_TEST)/nets.txt \
	    --bad $(REL201_ROUTE_TEST)/connection_bad.def > $(REL201_ROUTE_TEST)/case.log 2>&1 \
	    || { cat $(REL201_ROUTE_TEST)/case.log; exit 1; }
	@cat $(REL201_ROUTE_TEST)/case.log
	$(call rel201_route,$(REL201_ROUTE_TEST)/connection.def,$(REL201_ROUTE_TEST)/nets.txt,$@.part,$(REL201_ROUTE_TEST))
	mv $@.part $@

# Show the splice check failing where one net that is not listed has moved wiring,
# and the check of the final DEF failing where a rerouted net lost a via at a pin
rel201-route-test-bad: $(REL201_ROUTE_TEST)/final.def tests/cases/eco_route_open.py
	$(call expect_failure,rel201-route-test-bad,python3 scripts/eco_splice.py $(REL201_ROUTE_TEST)/connection_bad.def \
	    $(REL201_ROUTE_TEST)/eco_routed.def $(REL201_ROUTE_TEST)/nets.txt $(REL201_ROUTE_START) \
	    --tech-lef $(REL201_ROUTE_TECH_LEF) --held "$(REL201_ROUTE_HELD)" --out $(REL201_ROUTE_TEST)/final_bad.def \
	    --report $(REL201_ROUTE_TEST)/eco_splice_bad.txt > $(REL201_ROUTE_TEST)/eco_splice_bad.log 2>&1,the connection DEF with a held net moved)
	@net=$$(sed -n 's/^eco_route_spares: moved an M2 segment of \([^ ]*\) .*/\1/p' $(REL201_ROUTE_TEST)/case.log); \
	    grep -F "fault: net $$net is not listed and differs from the start DEF" $(REL201_ROUTE_TEST)/eco_splice_bad.log || { \
	    echo "rel201-route-test-bad: the splice check did not name the moved net '$$net'"; exit 1; }

	python3 tests/cases/eco_route_open.py $(REL201_ROUTE_TEST)/final.def $(REL201_ROUTE_TEST)/nets.txt \
	    $(REL201_ROUTE_TEST)/final_open.def | tee $(REL201_ROUTE_TEST)/open.log
	@grep -q '^eco_route_open: took' $(REL201_ROUTE_TEST)/open.log
	$(call expect_failure,rel201-route-test-bad,$(call rel201_route_session,$(REL201_ROUTE_TEST)/final_open.def,$(REL201_ROUTE_TEST)/nets.txt,$(REL201_ROUTE_TEST)/eco_open.txt,$(REL201_ROUTE_TEST)/eco_open.log,CVA_ECO_CHECK=1),the final DEF with a via taken out)
	@net=$$(sed -n 's/^eco_route_open: took .* out of \([^ ]*\), .*/\1/p' $(REL201_ROUTE_TEST)/open.log); \
	    grep -F "fault: listed net $$net is open" $(REL201_ROUTE_TEST)/eco_open.txt || { \
	    echo "rel201-route-test-bad: the check of the final DEF did not find '$$net' open"; exit 1; }
