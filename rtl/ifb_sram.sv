// Memory wrapper

module ifb_sram #(
  parameter int ADDR_WIDTH = 9,
  // With INTERLEAVE set, bit i of the word's 16-bit field f lies in macro bit 8(i/2) + 2f + i%2, so that the four
  // fields' bit i and both halves' bit i lie within eight pins, and a field's read-out and the table read-back take
  // their bits from one place. Every bit keeps the parity of its index, so the BIST's two-bit backgrounds read the
  // same in either order.
  parameter bit INTERLEAVE = 1'b0
) (
  input  logic                  clk,
  input  logic                  rst_core_n,
  input  logic                  scan_en,
  input  logic                  request_next,
  input  logic                  write_next,
  input  logic [ADDR_WIDTH-1:0] address_next,
  input  logic [31:0]           write_data,
  input  logic                  write_upper,
  output logic [63:0]           read_data,
  input  logic                  readback_select,
  input  logic                  readback_upper,
  output logic [31:0]           readback_data,
  input  logic                  bist_enable,
  input  logic                  bist_men,
  input  logic                  bist_wen,
  input  logic                  bist_ren,
  input  logic [ADDR_WIDTH-1:0] bist_address,
  input  logic [1:0]            bist_pattern,
  input  logic                  bist_clear,
  output logic                  bist_fail
);

  logic                  read_q;
  logic                  readback_select_q;
  logic                  readback_upper_q;
  logic                  write_q;
  logic                  access_q;
  logic                  write_pending;
  logic [ADDR_WIDTH-1:0] address_q;
  logic [31:0]           write_data_q;
  logic                  write_upper_q;
  logic                  bist_enable_q;
  logic                  bist_men_q;
  logic                  bist_wen_q;
  logic                  bist_ren_q;
  logic [ADDR_WIDTH-1:0] bist_address_q;
  logic [1:0]            bist_pattern_q;
  logic                  macro_men;
  logic                  macro_wen;
  logic                  macro_ren;
  logic [ADDR_WIDTH-1:0] macro_address;
  logic [31:0]           macro_wdata;
  logic                  macro_upper;
  logic [63:0]           macro_mask;
  logic                  macro_bist_enable;
  logic                  macro_bist_men;
  logic                  macro_bist_wen;
  logic                  macro_bist_ren;
  logic [ADDR_WIDTH-1:0] macro_bist_address;
  logic [1:0]            macro_bist_pattern;
  logic [63:0]           macro_dout;
  logic [63:0]           macro_din;
  logic [63:0]           rdata;
  logic                  macro_read;
  logic                  bist_read;
  logic                  read_pending;
  logic                  read_clk;
  logic [1:0]            bist_expected_first;
  logic [3:0][1:0]       bist_expected;
  logic [3:0]            bist_mismatch;
  logic                  bist_check_first;
  logic                  bist_check;

  // Register the request
  // Requests, addresses and the write flag arrive a cycle ahead and the
  // enables are formed here, so that only wires lie in the half cycle before
  // the falling edge. A write waits one more cycle, and the table path issues
  // no other request until it has reached the macro.
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_q <= 1'b0;
      write_q <= 1'b0;
      access_q <= 1'b0;
      write_pending <= 1'b0;
    end else begin
      read_q <= request_next & ~write_next;
      write_q <= request_next & write_next;
      access_q <= (request_next & ~write_next) | write_q;
      write_pending <= write_q;
    end
  end

  // Keep the address until the next request
  always_ff @(posedge clk) begin
    if (request_next) begin
      address_q <= address_next;
    end
    write_data_q <= write_data;
    write_upper_q <= write_upper;
  end

  // Register the BIST port
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      bist_enable_q <= 1'b0;
      bist_men_q <= 1'b0;
      bist_wen_q <= 1'b0;
      bist_ren_q <= 1'b0;
    end else begin
      bist_enable_q <= bist_enable;
      bist_men_q <= bist_men;
      bist_wen_q <= bist_wen;
      bist_ren_q <= bist_ren;
    end
  end

  always_ff @(posedge clk) begin
    bist_address_q <= bist_address;
    bist_pattern_q <= bist_pattern;
  end

  // Launch enables on the falling edge
  // These registers have no clear. The reset clears the registers above, and
  // they follow at the next falling edge, so a reset arriving in the second
  // half of a cycle cannot cut a macro write short.
  always_ff @(negedge clk) begin
    macro_men <= access_q;
    macro_wen <= write_pending;
    macro_ren <= read_q;
    macro_bist_enable <= bist_enable_q;
    macro_bist_men <= bist_men_q;
    macro_bist_wen <= bist_wen_q;
    macro_bist_ren <= bist_ren_q;
  end

  // Launch address and data on the falling edge
  always_ff @(negedge clk) begin
    macro_address <= address_q;
    macro_wdata <= write_data_q;
    macro_upper <= write_upper_q;
    macro_bist_address <= bist_address_q;
    macro_bist_pattern <= bist_pattern_q;
  end

  // Word order at the macro's pins: plain, or interleaved by field. The output register rdata holds the pins' order,
  // read_data the word's.
  for (genvar bit_index = 0; bit_index < 64; bit_index++) begin : gen_order
    localparam int LOGICAL = INTERLEAVE ? 16 * ((bit_index % 8) / 2) + 2 * (bit_index / 8) + bit_index % 2 : bit_index;
    assign macro_din[bit_index] = macro_wdata[LOGICAL % 32];
    assign macro_mask[bit_index] = LOGICAL >= 32 ? macro_upper : ~macro_upper;
    assign read_data[LOGICAL] = rdata[bit_index];
  end

  // Macro
  if (ADDR_WIDTH == 9) begin : gen_macro
    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (macro_men),
      .A_WEN       (macro_wen),
      .A_REN       (macro_ren),
      .A_ADDR      (macro_address),
      .A_DIN       (macro_din),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_dout),
      .A_BM        (macro_mask),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (macro_bist_enable),
      .A_BIST_MEN  (macro_bist_men),
      .A_BIST_WEN  (macro_bist_wen),
      .A_BIST_REN  (macro_bist_ren),
      .A_BIST_ADDR (macro_bist_address),
      .A_BIST_DIN  ({32{macro_bist_pattern}}),
      .A_BIST_BM   ({64{1'b1}})
    );
  end else begin : gen_macro
    RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (macro_men),
      .A_WEN       (macro_wen),
      .A_REN       (macro_ren),
      .A_ADDR      (macro_address),
      .A_DIN       (macro_din),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_dout),
      .A_BM        (macro_mask),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (macro_bist_enable),
      .A_BIST_MEN  (macro_bist_men),
      .A_BIST_WEN  (macro_bist_wen),
      .A_BIST_REN  (macro_bist_ren),
      .A_BIST_ADDR (macro_bist_address),
      .A_BIST_DIN  ({32{macro_bist_pattern}}),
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

  // Keep a copy of the pattern for each quarter of the word, as the read data
  // pins spread over the whole width of the macro.
  always_ff @(posedge clk) begin
    if (bist_read) begin
      bist_expected_first <= macro_bist_pattern;
    end
    for (int quarter = 0; quarter < 4; quarter++) begin
      bist_expected[quarter] <= bist_expected_first;
    end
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

  // Compare each quarter of the pins, then hold the fail flag
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      bist_mismatch <= '0;
    end else begin
      for (int quarter = 0; quarter < 4; quarter++) begin
        bist_mismatch[quarter] <= bist_check && rdata[16 * quarter +: 16] != {8{bist_expected[quarter]}};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (bist_mismatch != 4'd0) begin
      bist_fail <= 1'b1;
    end
  end

  // Offer the selected half for a table read-back
  // The select is registered here, beside the memory, so that the read-back
  // of the table path is a plain OR of the wrappers' outputs.
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      readback_select_q <= 1'b0;
      readback_upper_q <= 1'b0;
    end else begin
      readback_select_q <= readback_select;
      readback_upper_q <= readback_upper;
    end
  end

  assign readback_data = readback_select_q ? (readback_upper_q ? read_data[63:32] : read_data[31:0]) : 32'd0;

endmodule
