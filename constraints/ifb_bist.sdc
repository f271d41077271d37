# BIST mode

# Select clk and cfg_clk at the clock muxes and the synchronized resets.
set_case_analysis 0 [get_ports test_mode]
# Take the scan inputs of the flops and the test enables of the clock gates out of the paths.
set_case_analysis 0 [get_ports scan_en]
# Hold bist_mode high for the whole test. Its synchronizer input is then constant, and the crossing is timed in the functional mode.
set_case_analysis 1 [get_ports bist_mode]

source constraints/clocks.tcl
source constraints/environment.tcl

source /opt/signoff/sdc.tcl
source constraints/ports_bpm.tcl
source constraints/ports_kick.tcl
source constraints/ports_markers.tcl
source constraints/ports_cfg.tcl
source constraints/ports_test.tcl

source constraints/resets.tcl
source constraints/crossings.tcl
