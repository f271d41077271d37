# Synthesis and layout

# test_mode, scan_en and bist_mode are left free, so that the flow repairs the functional, shift and capture paths together. The resets keep their functional bounds, as the test modes hold them.

source constraints/clocks.tcl
source constraints/clock_test.tcl
# Exclude test_clk from clk and cfg_clk. Every register reaches these clocks only through the test clock muxes, which pass one side at a time, and their different trees can't be balanced against each other.
set_clock_groups -physically_exclusive -group {clk cfg_clk} -group {test_clk}
source constraints/environment.tcl

source /opt/signoff/sdc.tcl
source constraints/ports_bpm.tcl
source constraints/ports_kick.tcl
source constraints/ports_markers.tcl
source constraints/ports_cfg.tcl
source constraints/ports_test.tcl
source constraints/ports_scan.tcl

# Time scan_en against test_clk, so that its tree to the scan flops and clock gates is built and repaired.
set outside [at_mean_arrival test_clk]
set_input_delay {*}$outside -max 20.0 [get_ports scan_en]
set_input_delay {*}$outside -min 0.0 [get_ports scan_en]

source constraints/resets.tcl
source constraints/crossings.tcl
