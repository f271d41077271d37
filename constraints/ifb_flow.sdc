# Synthesis and layout

# test_mode, scan_en and bist_mode are left free, so that the flow repairs the functional, shift and capture paths together, and scan_en is timed as in the capture mode. The resets keep their functional bounds, as the test modes hold them.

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

source constraints/ports_scan_enable.tcl
# Time the scan inputs on test_clk only. They reach nothing but scan data pins, which a flop takes only while scan_en is
# high, and then every register runs on test_clk.
set_false_path -from [get_ports scan_in*] -to [get_clocks {clk cfg_clk}]

# Skip the scan links between the clk and cfg_clk sides, through the lockup latches of the one chain that holds the
# cfg_clk registers. They are used only in shift, where both sides run on test_clk; with scan_en left free here they would
# also be timed between clk and cfg_clk, a pairing that functional mode never makes (scan_en is held low there). The
# latches exist from the scan stage on.
set scan_lockups [get_cells -quiet scan_lockup_*]
if {[llength $scan_lockups]} {
  set lockup_outputs [get_pins -of_objects $scan_lockups -filter "direction == output"]
  set_false_path -from [get_clocks clk] -through $lockup_outputs -to [get_clocks cfg_clk]
  set_false_path -from [get_clocks cfg_clk] -through $lockup_outputs -to [get_clocks clk]
}

source constraints/resets.tcl
source constraints/crossings.tcl

# Keep test_clk apart from cfg_clk by false paths as well as by the clock groups. Synthesis without them gave a
# different netlist from the same RTL, so they stay to keep the synthesized netlist of release 1.1.
set_false_path -from [get_clocks cfg_clk] -to [get_clocks test_clk]
set_false_path -from [get_clocks test_clk] -to [get_clocks cfg_clk]
