// Multiplier lane

module ifb_lane (
  input  logic               clk,
  input  logic               load,
  input  logic signed [15:0] operand_in,
  input  logic signed [15:0] coefficient_in,
  output logic signed [31:0] product
);

  logic signed [15:0] operand_q;
  logic signed [15:0] coefficient_q;
  logic signed [8:0]  low_factor;
  logic signed [7:0]  high_factor;
  logic signed [23:0] partial_low_q;
  logic signed [23:0] partial_high_q;
  logic signed [31:0] product_q;

  // input pair
  always_ff @(posedge clk) begin
    if (load) begin
      operand_q <= operand_in;
      coefficient_q <= coefficient_in;
    end
  end

  // split the coefficient into an unsigned low byte and a signed high byte
  assign low_factor = {1'b0, coefficient_q[7:0]};
  assign high_factor = coefficient_q[15:8];

  // stage 1: two 16x8 partial products
  always_ff @(posedge clk) begin
    partial_low_q <= 24'(operand_q * low_factor);
    partial_high_q <= 24'(operand_q * high_factor);
  end

  // stage 2: product
  always_ff @(posedge clk) begin
    product_q <= (32'(partial_high_q) <<< 8) + 32'(partial_low_q);
  end

  assign product = product_q;

endmodule
