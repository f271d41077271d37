# Register port, 50% of cfg_clk outside

set outside [at_mean_arrival cfg_clk]
set cfg_inputs [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set_input_delay {*}$outside -max 10.0 $cfg_inputs
set_input_delay {*}$outside -min 0.0 $cfg_inputs

set cfg_outputs [get_ports {cfg_ack cfg_rdata*}]
set_output_delay {*}$outside -max 10.0 $cfg_outputs
set_output_delay {*}$outside -min 0.0 $cfg_outputs
