# Every port on test_clk, 50% outside

# Add these delays to the functional ones where both clocks are loaded.
set outside [at_mean_arrival test_clk]
set scan_inputs [get_ports {bpm_* kick_limit* tm_* cfg_req cfg_we cfg_addr* cfg_wdata* bist_start scan_in*}]
set_input_delay {*}$outside -add_delay -max 20.0 $scan_inputs
set_input_delay {*}$outside -add_delay -min 0.0 $scan_inputs

set scan_outputs [get_ports {kick_valid kick_bunch* kick_data* cfg_ack cfg_rdata* bist_done bist_fail* scan_out*}]
set_output_delay {*}$outside -add_delay -max 20.0 $scan_outputs
set_output_delay {*}$outside -add_delay -min 0.0 $scan_outputs
