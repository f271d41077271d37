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

# memory faults planted in the macro models, which the main bench may not reach
[[extra_bench]]
top = "ifb_tb"
files = ["tb/ifb_tb_ref.sv", "tb/ifb_tb_fault.sv", "tb/ifb_tb.sv"]
plusargs = ["+test=bist_fault"]

# corner cases of the register port, the BIST and the markers, in a bench file of their own since the main bench is held fixed
[[extra_bench]]
top = "ifb_tb_cases"
files = ["tb/ifb_tb_ref.sv", "tb/ifb_tb_cases.sv"]
plusargs = ["+test=regport_turnaround", "+test=regport_reraise", "+test=bist_abort", "+test=end_delayed_start"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; scan_out is driven low in the RTL"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, where a chain passes from a rising-edge flop to a falling-edge one or between the clk and cfg_clk sides of the test clock muxes (into the cfg_clk registers of one chain and back out of them); transparent while the launching clock is low"

# Clock-domain crossings (Yellowtail-IFB specification, sections Clocks and resets and Register port)
[[crossing]]
scheme = "synchroniser"
from = ["bist_mode"]
to = ["u_seq.u_bist_sync.stage1_q"]
reason = "bist_mode is a static pin from outside, taken into the clk domain through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.request_level", "u_cfg.ack_level"]
reason = "request and acknowledge levels of the four-phase register-port handshake, each through a two-flop synchronizer into the other domain"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clkrst.u_core_reset.stage1_q", "u_clkrst.u_core_reset.stage2_q", "u_clkrst.u_rst_to_cfg_sync.stage1_q"]
reason = "rst_n is asserted asynchronously and released through the clk reset synchronizer; its clear of the cfg side's acknowledge passes a two-flop cfg_clk synchronizer"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_clkrst.u_cfg_reset.stage1_q", "u_clkrst.u_cfg_reset.stage2_q"]
reason = "cfg_rst_n is asserted asynchronously and released through the cfg_clk reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.held_write", "u_cfg.held_address", "u_cfg.held_wdata"]
to = ["u_csr.request_write_q", "u_csr.request_address_q", "u_csr.request_wdata_q"]
reason = "request fields held on cfg_clk while the request level is high; the clk side takes them only after the request level has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.read_hold"]
to = ["u_cfg.cfg_rdata"]
reason = "read data held on clk before the acknowledge level rises; the cfg_clk side takes it only after the acknowledge level has passed its synchronizer"
