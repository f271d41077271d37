# BPM input, 45% of clk outside

set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 3.6 [get_ports bpm_*]
set_input_delay {*}$outside -min 0.0 [get_ports bpm_*]
