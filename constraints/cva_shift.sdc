# Oropendola-CVA scan shift mode

set constraints_dir [file dirname [file normalize [info script]]]

# Hold the scan enable and test mode. The tester drives both high for the whole
# shift, which also opens every clock gate and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# core_clk
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 40 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# cfg_clk
# Same divider window as in functional mode: its middle here, its half width in
# the uncertainty between the clocks.
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_latency -source 100 [get_clocks cfg_clk]
set_clock_uncertainty -setup 75 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# between the clocks
# Add the 50 ps half width of the divider window to the setup and hold uncertainty.
set_clock_uncertainty -setup 125 -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -setup 125 -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_clock_uncertainty -hold 58 -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -hold 58 -from [get_clocks cfg_clk] -to [get_clocks core_clk]

source [file join $constraints_dir cva_grade.tcl]
source [file join $constraints_dir cva_ports.tcl]

# scan ports
source [file join $constraints_dir cva_scan.tcl]

# functional inputs
# The port budgets hold in functional mode only. These inputs reach only the D pins
# of scan flops, which take SI while scan_en is 1, so nothing captures them during
# the shift and no tester budget applies. Bound their paths to one period from the
# pin and drop their hold checks.
set core_inputs [get_ports {qry_tvalid qry_tlast qry_tuser qry_tdata[*] tap_ready
                            feat_valid feat_data[*] res_tready}]
set axil_inputs [get_ports {axil_awvalid axil_awaddr[*] axil_wvalid axil_wdata[*] axil_wstrb[*]
                            axil_bready axil_arvalid axil_araddr[*] axil_rready}]
set_max_delay -ignore_clock_latency $core_period -from $core_inputs
set_false_path -hold -from $core_inputs
set_max_delay -ignore_clock_latency $cfg_period -from $axil_inputs
set_false_path -hold -from $axil_inputs

# functional outputs
# The output registers are on the chains and change at every shift edge, so bound
# their paths to one period to leave no endpoint open.
set_max_delay $core_period -to [get_ports {qry_tready tap_valid tap_addr[*] feat_credit
                                           res_tvalid res_tlast res_tdata[*]}]
set_max_delay $cfg_period -to [get_ports {axil_awready axil_wready axil_bvalid axil_bresp[*]
                                          axil_arready axil_rvalid axil_rdata[*] axil_rresp[*]}]
