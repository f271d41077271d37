# Yellowtail-IFB sign-off
include = "signoff/ifb.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/ifb/1_synth.v"
def = "build/ifb/6_final.def"
gds = "build/ifb/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ifb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ifb_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/ifb_bist.sdc"]

# scan capture: both clock domains on test_clk, so the paths between them are timed
[[mode]]
name = "capture"
sdc = ["constraints/ifb_capture.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; scan_out is driven low in the RTL"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, where a chain passes from a rising-edge flop to a falling-edge one or from the clk side to the cfg_clk side of the test clock muxes; transparent while the launching clock is low"
