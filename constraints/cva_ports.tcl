# Port environment and bounds

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

set core_period [get_property [get_clocks core_clk] period]
set cfg_period [get_property [get_clocks cfg_clk] period]

# resets
# The resets assert asynchronously and reach the synchronizers, the test-mode bypass
# and the handshake outputs, which drop at once. Bound each to one period of its
# clock from the pin, output delay included, and drop the hold check, since the
# assertion has no edge to hold against.
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency $cfg_period -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]
