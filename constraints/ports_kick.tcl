# Kicker interface, 65% of clk outside

set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 5.2 [get_ports kick_limit*]
set_input_delay {*}$outside -min 0.0 [get_ports kick_limit*]

set kick_outputs [get_ports {kick_valid kick_bunch* kick_data*}]
set_output_delay {*}$outside -max 5.2 $kick_outputs
set_output_delay {*}$outside -min 0.0 $kick_outputs
