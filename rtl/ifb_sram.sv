// Memory wrapper

module ifb_sram #(
  parameter int ADDR_WIDTH = 9
) (
  input  logic                  clk,
  input  logic                  rst_core_n,
  input  logic                  scan_en,
  input  logic                  request,
  input  logic                  write,
  input  logic [ADDR_WIDTH-1:0] address,
  input  logic [63:0]           wdata,
  input  logic [63:0]           mask,
  output logic [63:0]           rdata,
  input  logic                  bist_enable,
  input  logic                  bist_men,
  input  logic                  bist_wen,
  input  logic                  bist_ren,
  input  logic [ADDR_WIDTH-1:0] bist_address,
  input  logic [63:0]           bist_wdata,
  input  logic                  bist_clear,
  output logic                  bist_fail
);

  logic                  macro_men;
  logic                  macro_wen;
  logic                  macro_ren;
  logic [ADDR_WIDTH-1:0] macro_address;
  logic [63:0]           macro_wdata;
  logic [63:0]           macro_mask;
  logic                  macro_bist_enable;
  logic                  macro_bist_men;
  logic                  macro_bist_wen;
  logic                  macro_bist_ren;
  logic [ADDR_WIDTH-1:0] macro_bist_address;
  logic [63:0]           macro_bist_wdata;
  logic [63:0]           macro_dout;
  logic                  macro_read;
  logic                  bist_read;
  logic                  read_pending;
  logic                  read_clk;
  logic [1:0]            bist_expected_first;
  logic [1:0]            bist_expected;
  logic                  bist_check_first;
  logic                  bist_check;

  // Launch enables on the falling edge
  // The reset is a data input here, not an asynchronous clear, so a reset
  // arriving in the second half of a cycle cannot cut a macro write short.
  always_ff @(negedge clk) begin
    macro_men <= rst_core_n & request;
    macro_wen <= rst_core_n & request & write;
    macro_ren <= rst_core_n & request & ~write;
    macro_bist_enable <= rst_core_n & bist_enable;
    macro_bist_men <= rst_core_n & bist_men;
    macro_bist_wen <= rst_core_n & bist_wen;
    macro_bist_ren <= rst_core_n & bist_ren;
  end

  // Launch address and data on the falling edge
  always_ff @(negedge clk) begin
    macro_address <= address;
    macro_wdata <= wdata;
    macro_mask <= mask;
    macro_bist_address <= bist_address;
    macro_bist_wdata <= bist_wdata;
  end

  // Macro
  if (ADDR_WIDTH == 9) begin : gen_macro
    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (macro_men),
      .A_WEN       (macro_wen),
      .A_REN       (macro_ren),
      .A_ADDR      (macro_address),
      .A_DIN       (macro_wdata),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_dout),
      .A_BM        (macro_mask),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (macro_bist_enable),
      .A_BIST_MEN  (macro_bist_men),
      .A_BIST_WEN  (macro_bist_wen),
      .A_BIST_REN  (macro_bist_ren),
      .A_BIST_ADDR (macro_bist_address),
      .A_BIST_DIN  (macro_bist_wdata),
      .A_BIST_BM   ({64{1'b1}})
    );
  end else begin : gen_macro
    RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (macro_men),
      .A_WEN       (macro_wen),
      .A_REN       (macro_ren),
      .A_ADDR      (macro_address),
      .A_DIN       (macro_wdata),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_dout),
      .A_BM        (macro_mask),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (macro_bist_enable),
      .A_BIST_MEN  (macro_bist_men),
      .A_BIST_WEN  (macro_bist_wen),
      .A_BIST_REN  (macro_bist_ren),
      .A_BIST_ADDR (macro_bist_address),
      .A_BIST_DIN  (macro_bist_wdata),
      .A_BIST_BM   ({64{1'b1}})
    );
  end

  // Note a read in the macro
  assign macro_read = macro_bist_enable ? macro_bist_men & macro_bist_ren : macro_men & macro_ren;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= macro_read;
    end
  end

  // Capture read data
  // The register sits at the macro pins with nothing in between, and its
  // clock runs only in the cycle after a macro read.
  ifb_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rdata <= macro_dout;
  end

  // Keep the expected pattern of a BIST read
  // Every BIST background repeats every two bits (solid or checkerboard),
  // so two bits of the expected word are kept for the comparison.
  assign bist_read = macro_bist_enable & macro_bist_men & macro_bist_ren;

  always_ff @(posedge clk) begin
    if (bist_read) begin
      bist_expected_first <= macro_bist_wdata[1:0];
    end
    bist_expected <= bist_expected_first;
  end

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      bist_check_first <= 1'b0;
      bist_check <= 1'b0;
    end else begin
      bist_check_first <= bist_read;
      bist_check <= bist_check_first;
    end
  end

  // Compare and hold the fail flag
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (bist_check && rdata != {32{bist_expected}}) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
