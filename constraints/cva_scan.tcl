# Scan port budgets

# Time the chain ends as a tester interface, setup and hold both, so that the layout
# repairs hold from scan_in to the first flop and from the last flop to scan_out.
# The budgets count from the mean clock arrival, like the functional ports.
source /opt/signoff/sdc.tcl
set scan_budget 250
set scan_core_outside [at_mean_arrival core_clk]
set scan_cfg_outside [at_mean_arrival cfg_clk]

# core_clk chains
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
                                 scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]
                                 scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
                                  scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
                                  scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$scan_core_outside -max $scan_budget $core_scan_inputs
set_input_delay {*}$scan_core_outside -min 0 $core_scan_inputs
set_output_delay {*}$scan_core_outside -max $scan_budget $core_scan_outputs
set_output_delay {*}$scan_core_outside -min 0 $core_scan_outputs

# cfg_clk chain
# The stitching puts the cfg_clk flops on the last chain, so its ends count from
# cfg_clk. Timed against core_clk they would take the divider window as well.
set_input_delay {*}$scan_cfg_outside -max $scan_budget [get_ports {scan_in[15]}]
set_input_delay {*}$scan_cfg_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$scan_cfg_outside -max $scan_budget [get_ports {scan_out[15]}]
set_output_delay {*}$scan_cfg_outside -min 0 [get_ports {scan_out[15]}]
