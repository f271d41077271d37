// Lane array

module ifb_lanes #(
  parameter int LANES = 32
) (
  input  logic                            clk,

  // operand sources
  input  logic [31:0][15:0]               measurement,
  input  logic [11:0][15:0]               state,
  input  logic [7:0][13:0]                kick,
  input  logic [11:0][15:0]               prediction,

  // central operand register
  input  logic                            operand_load,
  input  logic [1:0]                      operand_kind,
  input  logic                            operand_plane,
  input  logic                            operand_high,

  // lane inputs
  input  logic                            issue,
  input  logic                            issue_half,
  input  logic [7:0][63:0]                coefficient,

  output logic [LANES/2-1:0][32:0]        pair_sum
);

  localparam int GROUPS = LANES / 4;

  localparam logic [1:0] KIND_MEASUREMENT = 2'd0;
  localparam logic [1:0] KIND_PREDICTION = 2'd1;
  localparam logic [1:0] KIND_FEEDBACK = 2'd2;

  logic [31:0][15:0] operand_next;
  logic [31:0][15:0] operand_q;

  // select the operand row
  always_comb begin
    for (int slot = 0; slot < 32; slot++) begin
      int position;
      int term;
      logic [5:0][15:0] plane_state;
      logic [3:0][15:0] plane_kick;
      logic [5:0][15:0] plane_prediction;
      position = 32 * int'(operand_high) + slot;
      term = position % 10;
      for (int index = 0; index < 6; index++) begin
        plane_state[index] = state[6 * int'(operand_plane) + index];
        plane_prediction[index] = prediction[6 * int'(operand_plane) + index];
      end
      for (int index = 0; index < 4; index++) begin
        plane_kick[index] = {{2{kick[4 * int'(operand_plane) + index][13]}}, kick[4 * int'(operand_plane) + index]};
      end
      operand_next[slot] = '0;
      case (operand_kind)
        KIND_MEASUREMENT: begin
          operand_next[slot] = measurement[slot];
        end
        KIND_PREDICTION: begin
          if (position < 60 && term < 6) begin
            operand_next[slot] = plane_state[term];
          end else if (position < 60) begin
            operand_next[slot] = plane_kick[term - 6];
          end
        end
        KIND_FEEDBACK: begin
          if (slot < 24) begin
            operand_next[slot] = plane_prediction[slot % 6];
          end
        end
        default: begin
          operand_next[slot] = '0;
        end
      endcase
    end
  end

  // central operand register
  always_ff @(posedge clk) begin
    if (operand_load) begin
      operand_q <= operand_next;
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : gen_group
    logic [3:0][31:0] product;
    logic [1:0][32:0] pair_sum_q;

    for (genvar m = 0; m < 4; m++) begin : gen_lane
      logic [15:0] operand_in;
      logic [15:0] coefficient_in;

      // at 16 lanes the second cycle of a row takes slots 16 to 31
      if (LANES == 32) begin : gen_full
        assign operand_in = operand_q[4 * g + m];
        assign coefficient_in = coefficient[g][16 * m +: 16];
      end else begin : gen_half
        assign operand_in = issue_half ? operand_q[16 + 4 * g + m] : operand_q[4 * g + m];
        assign coefficient_in = issue_half ? coefficient[g + 4][16 * m +: 16] : coefficient[g][16 * m +: 16];
      end

      ifb_lane u_lane (
        .clk            (clk),
        .load           (issue),
        .operand_in     (operand_in),
        .coefficient_in (coefficient_in),
        .product        (product[m])
      );
    end

    // pair sums
    always_ff @(posedge clk) begin
      pair_sum_q[0] <= {product[0][31], product[0]} + {product[1][31], product[1]};
      pair_sum_q[1] <= {product[2][31], product[2]} + {product[3][31], product[3]};
    end

    assign pair_sum[2 * g] = pair_sum_q[0];
    assign pair_sum[2 * g + 1] = pair_sum_q[1];
  end

endmodule
