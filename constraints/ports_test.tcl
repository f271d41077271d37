# BIST and scan ports on clk, 50% outside

set outside [at_mean_arrival clk]
set test_inputs [get_ports {bist_start scan_in*}]
set_input_delay {*}$outside -max 4.0 $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs

set test_outputs [get_ports {bist_done bist_fail* scan_out*}]
set_output_delay {*}$outside -max 4.0 $test_outputs
set_output_delay {*}$outside -min 0.0 $test_outputs
