// Kick allocation

module ifb_alloc #(
  parameter int LANES = 32
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // kicker interface
  input  logic [7:0]           kick_limit,
  output logic                 kick_valid,
  output logic [11:0]          kick_bunch,
  output logic [111:0]         kick_data,
  output logic [7:0][13:0]     kick,

  // results of the state unit
  input  logic [7:0][27:0]     kick_sum,
  input  logic [11:0][15:0]    state,

  // sequencer
  input  logic [7:0][13:0]     feedforward,
  input  logic [7:0]           enable,
  input  logic [11:0]          kick_index,
  input  logic                 pattern_load,
  input  logic                 start_kicks,
  input  logic                 output_blocked,
  input  logic [3:0]           table_launch,
  input  logic [7:0]           table_address,

  // constrained gain memories, requests a cycle ahead of the wrappers' registers
  output logic [3:0]           cons_request,
  output logic [3:0][7:0]      cons_address,
  input  logic [3:0][63:0]     cons_rdata
);

  localparam int STEP = (LANES == 32) ? 1 : 2;
  localparam int LOAD_FIRST = 6 * STEP - 1;
  localparam int SUM_FIRST = 6 * STEP + 2;
  localparam int OUTPUT_COUNT = 6 * STEP + 5;

  logic [7:0]           limit_q;
  logic [7:0]           saturated;
  logic [7:0][13:0]     fallback_next;
  logic [1:0][3:0]      pattern_q;
  logic [7:0][13:0]     fallback_q;
  logic                 active_q;
  logic [4:0]           count_q;
  logic [3:0]           read_next;
  logic [1:0][7:0]      address_next;

  logic [1:0][2:0]      free_count;
  logic [1:0][3:0][1:0] free_list;
  logic [1:0][3:0][1:0] saturated_list;
  logic [1:0]           mixed;
  logic [1:0][1:0]      rows;

  logic                 lane_load;
  logic [1:0]           load_row;
  logic [1:0][1:0][15:0] difference_operand;
  logic [1:0][7:0][31:0] product;
  logic [1:0][39:0]     row_total;
  logic                 sum_step;
  logic [1:0]           sum_row;
  logic [7:0][39:0]     accumulator_q;
  logic                 output_step;
  logic [7:0][13:0]     kick_next;

  logic                 kick_valid_q;
  logic [11:0]          kick_bunch_q;
  logic [7:0][13:0]     kick_q;

  // limit the word to 14 bits
  function automatic logic [13:0] clip14(input logic [27:0] value);
    if (signed'(value) > 28'sd8191) begin
      return 14'h1fff;
    end else if (signed'(value) < -28'sd8192) begin
      return 14'h2000;
    end else begin
      return value[13:0];
    end
  endfunction

  // amplifier limit port register
  always_ff @(posedge clk) begin
    limit_q <= kick_limit;
  end

  // saturation flags and the kept kicks
  always_comb begin
    for (int kicker = 0; kicker < 8; kicker++) begin
      saturated[kicker] = signed'(kick_sum[kicker]) > 28'sd8191 || signed'(kick_sum[kicker]) < -28'sd8192
                          || limit_q[kicker] || !enable[kicker];
      fallback_next[kicker] = enable[kicker] ? clip14(kick_sum[kicker]) : 14'h0;
    end
  end

  always_ff @(posedge clk) begin
    if (pattern_load) begin
      pattern_q <= saturated;
      fallback_q <= fallback_next;
    end
  end

  // step counter from the pattern edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      count_q <= '0;
    end else if (pattern_load) begin
      active_q <= 1'b1;
      count_q <= '0;
    end else if (active_q) begin
      active_q <= int'(count_q) != OUTPUT_COUNT;
      count_q <= count_q + 5'd1;
    end
  end

  // free and saturated kickers in ascending order
  always_comb begin
    for (int plane = 0; plane < 2; plane++) begin
      int free_index;
      int saturated_index;
      free_index = 0;
      saturated_index = 0;
      free_list[plane] = '0;
      saturated_list[plane] = '0;
      for (int kicker = 0; kicker < 4; kicker++) begin
        if (pattern_q[plane][kicker]) begin
          saturated_list[plane][saturated_index] = 2'(kicker);
          saturated_index = saturated_index + 1;
        end else begin
          free_list[plane][free_index] = 2'(kicker);
          free_index = free_index + 1;
        end
      end
      free_count[plane] = 3'(free_index);
      mixed[plane] = free_index != 0 && free_index != 4;
      rows[plane] = (free_index == 1) ? 2'd2 : 2'(free_index);
    end
  end

  // Read row 0 at the pattern edge and rows 1 and 2 just before use, so the output registers hold each row until it is loaded.
  always_comb begin
    read_next = table_launch;
    address_next[0] = table_address;
    address_next[1] = table_address;
    for (int plane = 0; plane < 2; plane++) begin
      logic [3:0] pattern_next;
      logic       mixed_next;
      pattern_next = saturated[4 * plane +: 4];
      mixed_next = pattern_next != 4'h0 && pattern_next != 4'hf;
      if (pattern_load && mixed_next) begin
        read_next[2 * plane +: 2] = 2'b11;
        address_next[plane] = {2'b00, pattern_next, 2'd0};
      end else if (active_q && int'(count_q) == LOAD_FIRST - 2 && mixed[plane]) begin
        read_next[2 * plane +: 2] = 2'b11;
        address_next[plane] = {2'b00, pattern_q[plane], 2'd1};
      end else if (active_q && int'(count_q) == LOAD_FIRST - 1 && mixed[plane] && rows[plane] == 2'd3) begin
        read_next[2 * plane +: 2] = 2'b11;
        address_next[plane] = {2'b00, pattern_q[plane], 2'd2};
      end
    end
  end

  // The wrappers register the request and address themselves.
  assign cons_request = read_next;
  assign cons_address = {address_next[1], address_next[1], address_next[0], address_next[0]};

  // feedback parts of saturated kickers
  assign lane_load = active_q && int'(count_q) >= LOAD_FIRST && int'(count_q) <= LOAD_FIRST + 2;
  assign load_row = 2'(int'(count_q) - LOAD_FIRST);

  always_comb begin
    for (int plane = 0; plane < 2; plane++) begin
      for (int slot = 0; slot < 2; slot++) begin
        int term;
        logic [1:0] kicker;
        term = (free_count[plane] == 3'd1) ? 2 * int'(load_row) + slot : slot;
        kicker = saturated_list[plane][term % 4];
        difference_operand[plane][slot] = '0;
        if (term < 4 - int'(free_count[plane])) begin
          difference_operand[plane][slot] = {{2{fallback_q[4 * plane + int'(kicker)][13]}}, fallback_q[4 * plane + int'(kicker)]}
                                            - {{2{feedforward[4 * plane + int'(kicker)][13]}}, feedforward[4 * plane + int'(kicker)]};
        end
      end
    end
  end

  // eight multipliers a plane
  for (genvar p = 0; p < 2; p++) begin : gen_plane
    for (genvar j = 0; j < 8; j++) begin : gen_slot
      logic [15:0] operand_in;

      if (j < 6) begin : gen_state
        assign operand_in = state[6 * p + j];
      end else begin : gen_difference
        assign operand_in = difference_operand[p][j - 6];
      end

      ifb_lane u_lane (
        .clk            (clk),
        .load           (lane_load),
        .operand_in     (operand_in),
        .coefficient_in (cons_rdata[2 * p + j / 4][16 * (j % 4) +: 16]),
        .product        (product[p][j])
      );
    end
  end

  // sum each row into the kicker it serves
  assign sum_step = active_q && int'(count_q) >= SUM_FIRST && int'(count_q) <= SUM_FIRST + 2;
  assign sum_row = 2'(int'(count_q) - SUM_FIRST);

  always_comb begin
    for (int plane = 0; plane < 2; plane++) begin
      row_total[plane] = '0;
      for (int slot = 0; slot < 8; slot++) begin
        row_total[plane] = row_total[plane] + 40'(signed'(product[plane][slot]));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (active_q && int'(count_q) == LOAD_FIRST) begin
      for (int kicker = 0; kicker < 8; kicker++) begin
        accumulator_q[kicker] <= {{13{feedforward[kicker][13]}}, feedforward[kicker], 13'h1000};
      end
    end else if (sum_step) begin
      for (int plane = 0; plane < 2; plane++) begin
        logic [1:0] served;
        served = (free_count[plane] == 3'd1) ? free_list[plane][0] : free_list[plane][sum_row];
        if (mixed[plane] && sum_row < rows[plane]) begin
          accumulator_q[4 * plane + int'(served)] <= accumulator_q[4 * plane + int'(served)] + row_total[plane];
        end
      end
    end
  end

  // applied kicks
  assign output_step = active_q && int'(count_q) == OUTPUT_COUNT;

  always_comb begin
    for (int kicker = 0; kicker < 8; kicker++) begin
      if (start_kicks) begin
        kick_next[kicker] = enable[kicker] ? feedforward[kicker] : 14'h0;
      end else if (mixed[kicker / 4] && !pattern_q[kicker / 4][kicker % 4]) begin
        kick_next[kicker] = clip14({accumulator_q[kicker][39], accumulator_q[kicker][39:13]});
      end else begin
        kick_next[kicker] = fallback_q[kicker];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kick_valid_q <= 1'b0;
      kick_bunch_q <= '0;
      kick_q <= '0;
    end else begin
      kick_valid_q <= (start_kicks || output_step) && !output_blocked;
      if ((start_kicks || output_step) && !output_blocked) begin
        kick_bunch_q <= kick_index;
        kick_q <= kick_next;
      end
    end
  end

  assign kick_valid = kick_valid_q;
  assign kick_bunch = kick_bunch_q;
  assign kick_data = kick_q;
  assign kick = kick_q;

endmodule
