# Port constraints

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# query stream, south edge
set qry_inputs [get_ports {qry_tvalid qry_tlast qry_tuser qry_tdata[*]}]
set_input_delay {*}$core_outside -max 560 $qry_inputs
set_input_delay {*}$core_outside -min 0 $qry_inputs
set_output_delay {*}$core_outside -max 560 [get_ports qry_tready]
set_output_delay {*}$core_outside -min 0 [get_ports qry_tready]

# tap requests, south edge
# tap_ready drives the load enable of the request register straight from the pin,
# so its path keeps the 710 ps left inside the period.
set_input_delay {*}$core_outside -max 500 [get_ports tap_ready]
set_input_delay {*}$core_outside -min 0 [get_ports tap_ready]
set tap_outputs [get_ports {tap_valid tap_addr[*]}]
set_output_delay {*}$core_outside -max 500 $tap_outputs
set_output_delay {*}$core_outside -min 0 $tap_outputs

# feature responses, south edge
set feat_inputs [get_ports {feat_valid feat_data[*]}]
set_input_delay {*}$core_outside -max 500 $feat_inputs
set_input_delay {*}$core_outside -min 0 $feat_inputs
set_output_delay {*}$core_outside -max 500 [get_ports feat_credit]
set_output_delay {*}$core_outside -min 0 [get_ports feat_credit]

# result stream, south edge
# res_tready drives the load enable of the result register straight from the pin,
# so its path keeps the 650 ps left inside the period.
set_input_delay {*}$core_outside -max 560 [get_ports res_tready]
set_input_delay {*}$core_outside -min 0 [get_ports res_tready]
set res_outputs [get_ports {res_tvalid res_tlast res_tdata[*]}]
set_output_delay {*}$core_outside -max 560 $res_outputs
set_output_delay {*}$core_outside -min 0 $res_outputs

# AXI4-Lite, west edge
set axil_inputs [get_ports {axil_awvalid axil_awaddr[*] axil_wvalid axil_wdata[*] axil_wstrb[*]
                            axil_bready axil_arvalid axil_araddr[*] axil_rready}]
set axil_outputs [get_ports {axil_awready axil_wready axil_bvalid axil_bresp[*]
                             axil_arready axil_rvalid axil_rdata[*] axil_rresp[*]}]
set_input_delay {*}$cfg_outside -max 1250 $axil_inputs
set_input_delay {*}$cfg_outside -min 0 $axil_inputs
set_output_delay {*}$cfg_outside -max 1250 $axil_outputs
set_output_delay {*}$cfg_outside -min 0 $axil_outputs

# scan and test, west edge
# Chains of either clock start and end here, so the scan ports carry a delay on both
# clocks. The tester holds scan_en and test_mode for many cycles, but they are timed
# as inputs because functional mode leaves them free.
set scan_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core_outside -max 250 $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_input_delay {*}$cfg_outside -max 250 -add_delay $scan_inputs
set_input_delay {*}$cfg_outside -min 0 -add_delay $scan_inputs
set_output_delay {*}$core_outside -max 250 [get_ports scan_out[*]]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out[*]]
set_output_delay {*}$cfg_outside -max 250 -add_delay [get_ports scan_out[*]]
set_output_delay {*}$cfg_outside -min 0 -add_delay [get_ports scan_out[*]]

# resets
# The resets assert asynchronously and reach the synchronizers, the test-mode bypass
# and the handshake outputs, which drop at once. Bound each to one period of its
# clock from the pin, output delay included, and drop the hold check, since the
# assertion has no edge to hold against.
set_max_delay -ignore_clock_latency 1250 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency 2500 -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]
