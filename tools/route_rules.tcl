# Router rules for the clock trunks

# Give every trunk net, the nets into the clock gates included, the layers M6 and
# M7 by name, since the router's clock layer range covers only nets that reach no
# sequential cell
set_net_routing -layers M6-M7 {*}[lmap net $::clock_trunks { $net getName }]
puts "route_rules: [llength $::clock_trunks] trunk nets held to M6 and M7"
