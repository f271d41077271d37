# Machine timing markers, 50% of clk outside

set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 4.0 [get_ports tm_*]
set_input_delay {*}$outside -min 0.0 [get_ports tm_*]
