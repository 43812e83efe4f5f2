# Port budgets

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
