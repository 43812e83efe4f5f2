# Post-route repair rounds

# Repair setup, hold, slew and load on extracted wires within the router's layers,
# at no margin below the stage's, and route each round again
repair_routed_timing -rounds 3 -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] \
    -route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)]
puts "eco_repair: repair rounds done"
