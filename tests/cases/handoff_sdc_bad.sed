# Take 100 ps from the budget of qry_tvalid in functional mode
/\[get_ports {qry_tvalid}\]$/s/^set_input_delay 560\.000000 \(.*-max \)/set_input_delay 460.000000 \1/
# Let scan_in[14] change 20 ps later in shift mode
/\[get_ports {scan_in\[14\]}\]$/s/^set_input_delay 0\.000000 \(.*-min \)/set_input_delay 20.000000 \1/
