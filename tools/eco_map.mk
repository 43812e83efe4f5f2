# Spare-type mapping of a metal-only ECO's cone

# Map a cone to the spare types alone, named in CVA_SPARE_TYPES, from CVA_CONE_RTL to
# CVA_CONE_NETLIST
MAP_CONE = CVA_SPARE_LIBS="$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_*.lib*)" \
    $(SYNTH_EXE) $(abspath tools/eco_map.tcl)
