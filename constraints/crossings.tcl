# Clock crossings

# Register port request
set request_sync [get_pins u_cfg.u_req_sync.stage1_q*/D]
# Bound the request level to one clk period. It enters a two-flop synchronizer on clk.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks cfg_clk] -to $request_sync
# Skip hold on the request level, whose clocks are asynchronous.
set_false_path -hold -from [get_clocks cfg_clk] -to $request_sync

set held [get_cells u_cfg.held_*]
# Bound the held write flag, address and data to one clk period. They are stable from before the request level rises until the acknowledge falls, and clk reads them no earlier than two edges after the synchronizer.
set_max_delay 8.0 -ignore_clock_latency -from $held -to [get_clocks clk]
# Skip hold on the held access, which does not change while clk reads it.
set_false_path -hold -from $held -to [get_clocks clk]

# Register port acknowledge
set ack_sync [get_pins u_cfg.u_ack_sync.stage1_q*/D]
# Bound the acknowledge level to one clk period. It enters a two-flop synchronizer on cfg_clk.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to $ack_sync
# Skip hold on the acknowledge level, whose clocks are asynchronous.
set_false_path -hold -from [get_clocks clk] -to $ack_sync

set read_hold [get_cells u_cfg.read_hold*]
# Bound the read data to one clk period. It is held from the cycle that sets the acknowledge level, and cfg_rdata takes it only after the acknowledge synchronizer.
set_max_delay 8.0 -ignore_clock_latency -from $read_hold -to [get_clocks cfg_clk]
# Skip hold on the read data, which does not change while cfg_clk reads it.
set_false_path -hold -from $read_hold -to [get_clocks cfg_clk]

# BIST mode
set bist_sync [get_pins u_seq.u_bist_sync.stage1_q*/D]
# Bound bist_mode into its two-flop synchronizer on clk. The port is static in each mode but changes while clk runs.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports bist_mode] -to $bist_sync
# Skip hold on bist_mode, as the input has no clock.
set_false_path -hold -from [get_ports bist_mode] -to $bist_sync

