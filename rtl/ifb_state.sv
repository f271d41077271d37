// State unit

module ifb_state #(
  parameter int LANES = 32
) (
  input  logic                       clk,
  input  logic [LANES/2-1:0][32:0]   pair_sum,

  // row control
  input  logic [3:0]                 tree_row,
  input  logic                       result_valid,
  input  logic [3:0]                 result_row,
  input  logic                       clear,
  input  logic [7:0][13:0]           feedforward,

  output logic [7:0][27:0]           kick_sum,
  output logic [11:0][15:0]          state,
  output logic [11:0][15:0]          prediction
);

  localparam int PAIRS = LANES / 2;

  logic [PAIRS-1:0][32:0] transport_q;
  logic [15:0][32:0]      tree_input;
  logic [3:0][39:0]       tree_next;
  logic [3:0][39:0]       tree_q;

  logic [7:0][27:0]       kick_q;
  logic [11:0][15:0]      state_q;
  logic [11:0][39:0]      a_q;
  logic [7:0][39:0]       b_q;
  logic [1:0][27:0]       kick_next;
  logic [1:0][15:0]       state_next;
  logic [2:0]             state_index;

  // transport from the lane groups
  always_ff @(posedge clk) begin
    transport_q <= pair_sum;
  end

  // at 16 lanes the first half of a row waits one cycle
  if (LANES == 32) begin : gen_full
    assign tree_input = transport_q;
  end else begin : gen_half
    logic [7:0][32:0] hold_q;

    always_ff @(posedge clk) begin
      hold_q <= transport_q;
    end

    assign tree_input = {transport_q, hold_q};
  end

  // pick the pair range of each output for the row kind
  function automatic logic [3:0][1:0][4:0] tree_ranges(input logic [3:0] row);
    logic [3:0][1:0][4:0] ranges;
    ranges = '0;
    if (row < 4'd10) begin
      ranges[0] = {5'd8, 5'd0};
      ranges[1] = {5'd16, 5'd8};
    end else if (row < 4'd14 && !row[0]) begin
      ranges[0] = {5'd5, 5'd0};
      ranges[1] = {5'd10, 5'd5};
      ranges[2] = {5'd15, 5'd10};
      ranges[3] = {5'd16, 5'd15};
    end else if (row < 4'd14) begin
      ranges[0] = {5'd4, 5'd0};
      ranges[1] = {5'd9, 5'd4};
      ranges[2] = {5'd14, 5'd9};
    end else begin
      ranges[0] = {5'd3, 5'd0};
      ranges[1] = {5'd6, 5'd3};
      ranges[2] = {5'd9, 5'd6};
      ranges[3] = {5'd12, 5'd9};
    end
    return ranges;
  endfunction

  // cross-lane trees
  always_comb begin
    logic [3:0][1:0][4:0] ranges;
    ranges = tree_ranges(tree_row);
    for (int output_index = 0; output_index < 4; output_index++) begin
      tree_next[output_index] = '0;
      for (int pair = 0; pair < 16; pair++) begin
        if (5'(pair) >= ranges[output_index][0] && 5'(pair) < ranges[output_index][1]) begin
          tree_next[output_index] = tree_next[output_index] + 40'(signed'(tree_input[pair]));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    tree_q <= tree_next;
  end

  // round half up and saturate to 16 bits
  function automatic logic [15:0] round_saturate(input logic [39:0] sum);
    logic signed [39:0] rounded;
    rounded = signed'(sum + 40'd4096) >>> 13;
    if (rounded > 40'sd32767) begin
      return 16'h7fff;
    end else if (rounded < -40'sd32768) begin
      return 16'h8000;
    end else begin
      return rounded[15:0];
    end
  endfunction

  // kick sums with feedforward and the rounding constant folded in
  always_comb begin
    state_index = (result_row >= 4'd4 && result_row < 4'd10) ? 3'(result_row - 4'd4) : 3'd0;
    for (int plane = 0; plane < 2; plane++) begin
      logic [39:0] offset;
      logic [39:0] total;
      offset = {{13{feedforward[4 * plane + int'(result_row[1:0])][13]}}, feedforward[4 * plane + int'(result_row[1:0])], 13'h1000};
      total = tree_q[plane] + b_q[4 * plane + int'(result_row[1:0])] + offset;
      kick_next[plane] = {total[39], total[39:13]};
      state_next[plane] = round_saturate(tree_q[plane] + a_q[6 * plane + int'(state_index)]);
    end
  end

  // states
  always_ff @(posedge clk) begin
    if (clear) begin
      state_q <= '0;
    end else if (result_valid && result_row >= 4'd4 && result_row < 4'd10) begin
      state_q[state_index] <= state_next[0];
      state_q[6 + int'(state_index)] <= state_next[1];
    end
  end

  // kicks
  always_ff @(posedge clk) begin
    if (result_valid && result_row < 4'd4) begin
      kick_q[int'(result_row[1:0])] <= kick_next[0];
      kick_q[4 + int'(result_row[1:0])] <= kick_next[1];
    end
  end

  // state predictions, two rows a plane
  always_ff @(posedge clk) begin
    if (result_valid && result_row >= 4'd10 && result_row < 4'd14) begin
      if (!result_row[0]) begin
        for (int output_index = 0; output_index < 4; output_index++) begin
          a_q[6 * int'(result_row[2]) + output_index] <= tree_q[output_index];
        end
      end else begin
        a_q[6 * int'(result_row[2]) + 3] <= a_q[6 * int'(result_row[2]) + 3] + tree_q[0];
        a_q[6 * int'(result_row[2]) + 4] <= tree_q[1];
        a_q[6 * int'(result_row[2]) + 5] <= tree_q[2];
      end
    end
  end

  // kick predictions
  always_ff @(posedge clk) begin
    if (result_valid && result_row >= 4'd14) begin
      for (int output_index = 0; output_index < 4; output_index++) begin
        b_q[4 * int'(result_row[0]) + output_index] <= tree_q[output_index];
      end
    end
  end

  // operands of the kick prediction rows
  always_comb begin
    for (int index = 0; index < 12; index++) begin
      prediction[index] = round_saturate(a_q[index]);
    end
  end

  assign kick_sum = kick_q;
  assign state = state_q;

endmodule
