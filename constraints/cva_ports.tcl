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

# scan and test inputs
# The tester holds scan_en and test_mode for many cycles and sets up scan_in a
# period ahead, and no port budget of the specification covers them. Bound them to
# one core_clk period from the pin, and drop their hold checks, which the tester's
# own timing covers.
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_max_delay -ignore_clock_latency $core_period -from $test_inputs
set_false_path -hold -from $test_inputs

# scan outputs
# The tester samples scan_out a period after the shift edge. Bound the chain ends
# to one core_clk period.
set_max_delay $core_period -to [get_ports scan_out[*]]
