// Clocks and resets

module ifb_clkrst (
  input  logic clk,
  input  logic cfg_clk,
  input  logic test_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic rst_n,
  input  logic cfg_rst_n,
  input  logic lanes_enable,
  input  logic state_enable,
  input  logic bist_enable,
  output logic clk_core,
  output logic cfg_clk_core,
  output logic clk_lanes,
  output logic clk_state,
  output logic clk_bist,
  output logic rst_core_n,
  output logic rst_cfg_n,
  output logic rst_to_cfg_n
);

  logic rst_to_cfg_sync_n;
  logic lanes_open;
  logic state_open;
  logic bist_open;

  // Select the scan clock in test mode
  ifb_clock_mux u_clk_mux (
    .clk_a   (clk),
    .clk_b   (test_clk),
    .select  (test_mode),
    .clk_out (clk_core)
  );

  ifb_clock_mux u_cfg_clk_mux (
    .clk_a   (cfg_clk),
    .clk_b   (test_clk),
    .select  (test_mode),
    .clk_out (cfg_clk_core)
  );

  // Gate the lanes, state unit and BIST
  // The gates also open while the core reset is asserted. A register behind
  // a closed gate would otherwise see no clock edge in a simulation that
  // starts with the reset already low, and keep its random start state.
  assign lanes_open = lanes_enable | ~rst_core_n;
  assign state_open = state_enable | ~rst_core_n;
  assign bist_open = bist_enable | ~rst_core_n;

  ifb_clock_gate u_lanes_gate (
    .clk         (clk_core),
    .enable      (lanes_open),
    .test_enable (scan_en),
    .gated_clk   (clk_lanes)
  );

  ifb_clock_gate u_state_gate (
    .clk         (clk_core),
    .enable      (state_open),
    .test_enable (scan_en),
    .gated_clk   (clk_state)
  );

  ifb_clock_gate u_bist_gate (
    .clk         (clk_core),
    .enable      (bist_open),
    .test_enable (scan_en),
    .gated_clk   (clk_bist)
  );

  // Domain resets
  ifb_reset_sync u_core_reset (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_core_n)
  );

  ifb_reset_sync u_cfg_reset (
    .clk        (cfg_clk_core),
    .rst_n      (cfg_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_cfg_n)
  );

  // Carry rst_n into cfg_clk on both edges
  // This clear must change only at a cfg_clk edge, so it is a plain level
  // synchronizer with no asynchronous clear of its own.
  ifb_sync #(
    .RESET_VALUE (1'b0)
  ) u_rst_to_cfg_sync (
    .clk      (cfg_clk_core),
    .rst_n    (1'b1),
    .data_in  (rst_n),
    .data_out (rst_to_cfg_sync_n)
  );

  assign rst_to_cfg_n = test_mode ? rst_n : rst_to_cfg_sync_n;

endmodule
