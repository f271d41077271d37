# Asynchronous resets

set core_reset [get_pins u_clkrst.u_core_reset.stage*_q*/RESET_B]
# Bound rst_n to the clear pins of its reset synchronizer. The release is synchronized on clk, and the input has no clock.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n] -to $core_reset
# Skip removal on the asynchronous rst_n.
set_false_path -hold -from [get_ports rst_n] -to $core_reset

set reset_to_cfg [get_pins u_clkrst.u_rst_to_cfg_sync.stage1_q*/D]
# Bound rst_n into its two-flop synchronizer on cfg_clk, which clears the acknowledge side of the register port.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n] -to $reset_to_cfg
# Skip hold on rst_n into the cfg_clk synchronizer, as the input has no clock.
set_false_path -hold -from [get_ports rst_n] -to $reset_to_cfg

set cfg_reset [get_pins u_clkrst.u_cfg_reset.stage*_q*/RESET_B]
# Bound cfg_rst_n to the clear pins of its reset synchronizer. The release is synchronized on cfg_clk, and the input has no clock.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports cfg_rst_n] -to $cfg_reset
# Skip removal on the asynchronous cfg_rst_n.
set_false_path -hold -from [get_ports cfg_rst_n] -to $cfg_reset
