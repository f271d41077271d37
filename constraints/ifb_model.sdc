# Block timing model

# The model is written from the clocks and exceptions of synthesis and layout, so that it holds the arcs of every
# port in every mode. The environment file is left out: derates and loads are the chip's to set, and a driving cell
# on a clock port would be counted into every arc.

source constraints/clocks.tcl
source constraints/clock_test.tcl
set_clock_groups -physically_exclusive -group {clk cfg_clk} -group {test_clk}

source /opt/signoff/sdc.tcl
source constraints/ports_bpm.tcl
source constraints/ports_kick.tcl
source constraints/ports_markers.tcl
source constraints/ports_cfg.tcl
source constraints/ports_test.tcl
source constraints/ports_scan.tcl
source constraints/ports_scan_enable.tcl

# Time the scan inputs on test_clk only, as in the layout. The model writer drops this exception, so the arcs to clk stay.
set_false_path -from [get_ports scan_in*] -to [get_clocks {clk cfg_clk}]

source constraints/resets.tcl
source constraints/crossings.tcl

# Keep test_clk apart from cfg_clk, as in the layout
set_false_path -from [get_clocks cfg_clk] -to [get_clocks test_clk]
set_false_path -from [get_clocks test_clk] -to [get_clocks cfg_clk]
