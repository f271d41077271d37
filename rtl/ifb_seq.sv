// Train sequencer

module ifb_seq #(
  parameter int LANES = 32
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // markers and modes
  input  logic                 tm_train_start,
  input  logic                 tm_train_end,
  input  logic                 bist_mode,
  input  logic                 bist_busy,

  // BPM capture
  input  logic                 beat_valid,
  input  logic [11:0]          beat_bunch,

  // table accesses
  input  logic                 table_start,
  input  logic                 table_write,
  input  logic [15:0]          table_address,
  input  logic [31:0]          table_wdata,
  output logic                 table_done,
  output logic [31:0]          table_rdata,
  output logic                 table_refused,

  // memories, requests a cycle ahead of the wrappers' registers
  output logic [7:0]           gain_request,
  output logic [8:0]           gain_address,
  output logic [7:0]           ff_request,
  output logic [8:0]           ff_address,
  input  logic [7:0][63:0]     ff_rdata,
  output logic [19:0]          readback_select,
  output logic                 readback_upper,
  input  logic [19:0][31:0]    readback_data,
  output logic                 macro_write,
  output logic [31:0]          macro_wdata,
  output logic                 macro_upper,
  output logic [3:0]           cons_table_launch,
  output logic [7:0]           cons_table_address,

  // lane array
  output logic                 operand_load,
  output logic [1:0]           operand_kind,
  output logic                 operand_plane,
  output logic                 operand_high,
  output logic                 issue,
  output logic                 issue_half,

  // state unit
  output logic [3:0]           tree_row,
  output logic                 result_valid,
  output logic [3:0]           result_row,
  output logic                 clear_state,

  // allocation
  output logic [7:0][13:0]     feedforward,
  output logic [7:0]           enable,
  output logic [11:0]          kick_index,
  output logic                 pattern_load,
  output logic                 start_kicks,
  output logic                 output_blocked,

  // clock gates and BIST
  output logic                 lanes_enable,
  output logic                 state_enable,
  output logic                 bist_enable,
  output logic                 bist_owner,

  // status
  output logic                 train_armed,
  output logic                 owner_table,
  output logic                 owner_train,
  output logic                 bist_mode_sync,
  output logic [12:0]          expected,
  output logic                 accept_event,
  output logic                 drop_event,
  output logic [2:0]           drop_cause
);

  localparam int STEP = (LANES == 32) ? 1 : 2;
  localparam int PIPE = 8 + STEP;
  localparam int PATTERN_COUNT = 8 + 4 * STEP;
  localparam int PASS_COUNT = 12 + 10 * STEP;
  localparam int KICK_COUNT = 14 + 10 * STEP;
  localparam int PASS_END = 8 + 5 * STEP;

  localparam logic [1:0] OWNER_TABLE = 2'd0;
  localparam logic [1:0] OWNER_TRAIN = 2'd1;
  localparam logic [1:0] OWNER_BIST = 2'd2;

  localparam logic [2:0] CAUSE_OUTSIDE = 3'd1;
  localparam logic [2:0] CAUSE_EARLY = 3'd2;
  localparam logic [2:0] CAUSE_FRAMING = 3'd3;
  localparam logic [2:0] CAUSE_RANGE = 3'd4;
  localparam logic [2:0] CAUSE_INDEX = 3'd5;

  localparam logic [1:0] KIND_MEASUREMENT = 2'd0;
  localparam logic [1:0] KIND_PREDICTION = 2'd1;
  localparam logic [1:0] KIND_FEEDBACK = 2'd2;

  logic        start_q;
  logic        start_previous_q;
  logic        end_q;
  logic        end_previous_q;
  logic        start_rise;
  logic        end_rise;
  logic        bist_sync;

  logic [1:0]  owner_q;
  logic        armed_q;
  logic        start_pending_q;
  logic        end_held_q;
  logic        start_marker;
  logic        start_go;
  logic        train_busy;

  logic        pending_q;
  logic [11:0] pending_bunch_q;
  logic        pair_end;
  logic        lone_end;
  logic        first_beat;
  logic        judged;
  logic [2:0]  cause;
  logic        accept_now;
  logic        realign_now;
  logic [12:0] next_expected;
  logic [12:0] expected_q;
  logic [5:0]  wait_q;

  logic        bunch_active_q;
  logic [5:0]  bunch_count_q;
  logic        bunch_valid;
  logic [5:0]  bunch_step;
  logic [4:0]  bunch_set_q;

  logic [3:0]  prefetch_q;
  logic [2:0]  prefetch_pass_q;
  logic [3:0]  prefetch_start_q;
  logic [1:0]  prefetch_field_q;
  logic        prefetch_now;
  logic [11:0] prefetch_index;
  logic [12:0] control_q;
  logic [7:0][13:0] feedforward_q;

  logic        pass_active_q;
  logic [4:0]  pass_count_q;
  logic        pass_trigger;

  logic        launch_now;
  logic [3:0]  launch_row;
  logic [4:0]  launch_set;
  logic [PIPE-1:0]      row_valid_q;
  logic [PIPE-1:0][3:0] row_q;
  logic        lanes_enable_q;
  logic        state_enable_q;

  logic        table_grant;
  logic        table_busy_q;
  logic [1:0]  table_count_q;
  logic        table_end;
  logic        table_end_q;
  logic        table_end_late_q;
  logic [19:0] table_select_q;
  logic        table_half_q;
  logic [31:0] table_rdata_q;
  logic        table_refused_q;
  logic [1:0]  table_group;
  logic [2:0]  table_macro;
  logic [8:0]  table_word;

  logic [31:0] macro_wdata_q;
  logic        macro_upper_q;
  logic [4:0][31:0] readback_group_q;
  logic [31:0] table_half_data;

  // marker port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_q <= 1'b0;
      start_previous_q <= 1'b0;
      end_q <= 1'b0;
      end_previous_q <= 1'b0;
    end else begin
      start_q <= tm_train_start;
      start_previous_q <= start_q;
      end_q <= tm_train_end;
      end_previous_q <= end_q;
    end
  end

  assign start_rise = start_q && !start_previous_q;
  assign end_rise = end_q && !end_previous_q;

  ifb_sync #(
    .RESET_VALUE (1'b0)
  ) u_bist_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (bist_mode),
    .data_out (bist_sync)
  );

  // bunch framing
  assign pair_end = beat_valid && pending_q && beat_bunch == pending_bunch_q;
  assign lone_end = pending_q && !pair_end;
  assign first_beat = beat_valid && !pair_end;
  assign judged = pair_end || lone_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
    end else begin
      pending_q <= first_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (first_beat) begin
      pending_bunch_q <= beat_bunch;
    end
  end

  // drop rules, first match wins
  always_comb begin
    if (!armed_q) begin
      cause = CAUSE_OUTSIDE;
    end else if (wait_q != 6'd0) begin
      cause = CAUSE_EARLY;
    end else if (lone_end) begin
      cause = CAUSE_FRAMING;
    end else if (pending_bunch_q[11]) begin
      cause = CAUSE_RANGE;
    end else if (13'(pending_bunch_q) != expected_q) begin
      cause = CAUSE_INDEX;
    end else begin
      cause = 3'd0;
    end
  end

  assign accept_now = judged && cause == 3'd0;
  assign realign_now = judged && (cause == CAUSE_FRAMING || cause == CAUSE_INDEX);
  assign next_expected = (pending_bunch_q[11]) ? 13'd2048 : 13'(pending_bunch_q) + 13'd1;

  // macro ownership
  // An end marker seen while the start waits for a table access is held, and
  // ends the train in the cycle after it starts. A later start marker drops it.
  assign start_marker = start_rise && owner_q == OWNER_TABLE && !bist_sync;
  assign start_go = (start_marker || start_pending_q) && !table_busy_q && !bist_sync;
  assign train_busy = bunch_active_q || pass_active_q || (prefetch_q != 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owner_q <= OWNER_TABLE;
      start_pending_q <= 1'b0;
      end_held_q <= 1'b0;
    end else begin
      start_pending_q <= (start_marker || start_pending_q) && table_busy_q && !bist_sync;
      end_held_q <= start_pending_q && !start_rise && (end_rise || end_held_q);
      case (owner_q)
        OWNER_TABLE: begin
          if (start_go) begin
            owner_q <= OWNER_TRAIN;
          end else if (bist_sync && !table_busy_q) begin
            owner_q <= OWNER_BIST;
          end
        end
        OWNER_TRAIN: begin
          if (!armed_q && !train_busy) begin
            owner_q <= bist_sync ? OWNER_BIST : OWNER_TABLE;
          end
        end
        default: begin
          if (!bist_sync && !bist_busy) begin
            owner_q <= OWNER_TABLE;
          end
        end
      endcase
    end
  end

  // train state and expected index
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed_q <= 1'b0;
      expected_q <= '0;
      wait_q <= '0;
    end else begin
      if (start_go) begin
        armed_q <= 1'b1;
      end else if ((end_rise && !start_rise) || end_held_q) begin
        armed_q <= 1'b0;
      end else if (bist_sync) begin
        armed_q <= 1'b0;
      end else if ((accept_now || realign_now) && next_expected[11]) begin
        armed_q <= 1'b0;
      end else if (bunch_active_q && int'(bunch_count_q) == KICK_COUNT && expected_q == 13'd2047) begin
        armed_q <= 1'b0;
      end

      if (start_go) begin
        expected_q <= '0;
      end else if (accept_now || realign_now) begin
        expected_q <= next_expected;
      end

      // readiness countdown
      if (start_marker) begin
        wait_q <= 6'd63;
      end else if (accept_now) begin
        wait_q <= 6'd54;
      end else if (realign_now) begin
        wait_q <= 6'd51;
      end else if (wait_q != 6'd0) begin
        wait_q <= wait_q - 6'd1;
      end
    end
  end

  // accepted bunch steps, counted from the beat 1 edge
  assign bunch_valid = accept_now || bunch_active_q;
  assign bunch_step = accept_now ? 6'd0 : bunch_count_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bunch_active_q <= 1'b0;
      bunch_count_q <= '0;
    end else if (accept_now) begin
      bunch_active_q <= 1'b1;
      bunch_count_q <= 6'd1;
    end else if (bunch_active_q) begin
      bunch_active_q <= int'(bunch_count_q) != KICK_COUNT;
      bunch_count_q <= bunch_count_q + 6'd1;
    end
  end

  assign pattern_load = bunch_valid && int'(bunch_step) == PATTERN_COUNT;

  // control word and feedforward prefetch
  assign prefetch_now = start_go || accept_now || (realign_now && !next_expected[11]);
  assign prefetch_index = start_go ? 12'd0 : next_expected[11:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_q <= '0;
      prefetch_pass_q <= '0;
      prefetch_start_q <= '0;
    end else begin
      prefetch_q <= {prefetch_q[2:0], prefetch_now};
      prefetch_pass_q <= {prefetch_pass_q[1:0], prefetch_now && !accept_now};
      prefetch_start_q <= {prefetch_start_q[2:0], start_go};
    end
  end

  always_ff @(posedge clk) begin
    if (prefetch_now) begin
      prefetch_field_q <= prefetch_index[1:0];
    end
  end

  // assemble the control word from bits 15:14 of each kicker's field
  always_ff @(posedge clk) begin
    if (prefetch_q[2]) begin
      for (int kicker = 0; kicker < 8; kicker++) begin
        logic [15:0] field;
        field = ff_rdata[kicker][16 * int'(prefetch_field_q) +: 16];
        feedforward_q[kicker] <= field[13:0];
        if (kicker < 6) begin
          control_q[2 * kicker +: 2] <= field[15:14];
        end else if (kicker == 6) begin
          control_q[12] <= field[14];
        end
      end
    end
  end

  assign feedforward = feedforward_q;
  assign enable = control_q[12:5];
  assign kick_index = expected_q[11:0];
  assign start_kicks = prefetch_q[3] && prefetch_start_q[3];
  assign clear_state = prefetch_q[1] && prefetch_start_q[1];

  // prediction pass
  assign pass_trigger = (bunch_valid && int'(bunch_step) == PASS_COUNT) || (prefetch_q[2] && prefetch_pass_q[2]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_active_q <= 1'b0;
      pass_count_q <= '0;
    end else if (pass_trigger) begin
      pass_active_q <= 1'b1;
      pass_count_q <= '0;
    end else if (pass_active_q) begin
      pass_active_q <= int'(pass_count_q) != PASS_END;
      pass_count_q <= pass_count_q + 5'd1;
    end
  end

  // gain row launches
  always_comb begin
    launch_now = 1'b0;
    launch_row = 4'd0;
    launch_set = control_q[4:0];
    if (pass_active_q) begin
      for (int row = 0; row < 4; row++) begin
        if (int'(pass_count_q) == row * STEP) begin
          launch_now = 1'b1;
          launch_row = 4'(10 + row);
        end
      end
      if (int'(pass_count_q) == 8 + 2 * STEP) begin
        launch_now = 1'b1;
        launch_row = 4'd14;
      end else if (int'(pass_count_q) == 8 + 4 * STEP) begin
        launch_now = 1'b1;
        launch_row = 4'd15;
      end
    end else if (bunch_valid) begin
      for (int row = 1; row < 10; row++) begin
        if (int'(bunch_step) == row * STEP - 1) begin
          launch_now = 1'b1;
          launch_row = 4'(row);
          launch_set = bunch_set_q;
        end
      end
    end else if (first_beat && owner_q == OWNER_TRAIN && armed_q && wait_q <= 6'd1 && 13'(beat_bunch) == expected_q) begin
      // Read the first kick row on beat 0 of the expected bunch, before the bunch is judged.
      launch_now = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!pass_active_q && !bunch_valid && launch_now) begin
      bunch_set_q <= control_q[4:0];
    end
  end

  // row pipeline, stage k holds the row launched k edges ago
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_valid_q <= '0;
      lanes_enable_q <= 1'b0;
      state_enable_q <= 1'b0;
    end else begin
      row_valid_q <= {row_valid_q[PIPE-2:0], launch_now};
      lanes_enable_q <= launch_now || (row_valid_q[3 + STEP:0] != '0);
      state_enable_q <= (row_valid_q[6 + STEP:5] != '0) || (prefetch_q[0] && prefetch_start_q[0]);
    end
  end

  always_ff @(posedge clk) begin
    row_q <= {row_q[PIPE-2:0], launch_row};
  end

  assign lanes_enable = lanes_enable_q;
  assign state_enable = state_enable_q;

  // lane and state unit control
  always_comb begin
    operand_load = accept_now;
    operand_kind = KIND_MEASUREMENT;
    operand_plane = 1'b0;
    operand_high = 1'b0;
    if (row_valid_q[1] && row_q[1] >= 4'd10 && row_q[1] < 4'd14) begin
      operand_load = 1'b1;
      operand_kind = KIND_PREDICTION;
      operand_plane = row_q[1][2];
      operand_high = row_q[1][0];
    end else if (row_valid_q[1] && row_q[1] >= 4'd14) begin
      operand_load = 1'b1;
      operand_kind = KIND_FEEDBACK;
      operand_plane = row_q[1][0];
    end
  end

  if (LANES == 32) begin : gen_full
    assign issue = row_valid_q[2];
    assign issue_half = 1'b0;
  end else begin : gen_half
    assign issue = row_valid_q[2] || row_valid_q[3];
    assign issue_half = row_valid_q[3];
  end

  assign tree_row = row_q[6 + STEP];
  assign result_valid = row_valid_q[7 + STEP];
  assign result_row = row_q[7 + STEP];

  // table accesses, performed only while the table path owns the macros
  assign table_grant = table_start && owner_q == OWNER_TABLE && !start_marker && !start_pending_q && !bist_sync;

  always_comb begin
    table_group = table_address[14:13];
    table_macro = (table_group == 2'd2) ? {1'b0, table_address[10:9]} : table_address[12:10];
    table_word = (table_group == 2'd2) ? {1'b0, table_address[8:1]} : table_address[9:1];
  end

  // The macros are free once a read's data are in the wrapper's output register, or a write has passed the macro edge,
  // one cycle after a read's because of the wrapper's write stage. No other request may come before.
  assign table_end = table_busy_q && table_count_q == 2'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_busy_q <= 1'b0;
      table_count_q <= '0;
      table_end_q <= 1'b0;
      table_refused_q <= 1'b0;
    end else begin
      table_refused_q <= table_start && !table_grant;
      table_end_q <= table_end;
      if (table_grant) begin
        table_busy_q <= 1'b1;
        table_count_q <= '0;
      end else if (table_end) begin
        table_busy_q <= 1'b0;
      end else if (table_busy_q) begin
        table_count_q <= table_count_q + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (table_grant) begin
      table_select_q <= '0;
      if (table_group == 2'd0) begin
        table_select_q[int'(table_macro)] <= 1'b1;
      end else if (table_group == 2'd1) begin
        table_select_q[8 + int'(table_macro)] <= 1'b1;
      end else begin
        table_select_q[16 + int'(table_macro[1:0])] <= 1'b1;
      end
      table_half_q <= table_address[0];
    end
  end

  // collect the selected half from the wrappers
  assign readback_select = table_select_q;
  assign readback_upper = table_half_q;

  // The memories lie across the whole die, so the read-back is gathered in two register stages. The first combines the
  // memories that the floorplan places together (the specification's Floorplan section: the north channel's west, centre
  // and east parts, the centre band, and the south channel), so that only one word leaves each place; the second
  // combines the five groups. The access is reported two cycles after the macros are free, when the word is in the
  // second stage. Indices: gain memories 0 to 7, feedforward memories 8 to 15, constrained memories 16 to 19.
  always_ff @(posedge clk) begin
    readback_group_q[0] <= readback_data[8] | readback_data[11];
    readback_group_q[1] <= readback_data[9] | readback_data[12];
    readback_group_q[2] <= readback_data[10] | readback_data[13];
    readback_group_q[3] <= readback_data[0] | readback_data[1] | readback_data[2] | readback_data[3] | readback_data[4]
                           | readback_data[5] | readback_data[16] | readback_data[17];
    readback_group_q[4] <= readback_data[6] | readback_data[7] | readback_data[14] | readback_data[15]
                           | readback_data[18] | readback_data[19];
  end

  always_comb begin
    table_half_data = '0;
    for (int group = 0; group < 5; group++) begin
      table_half_data = table_half_data | readback_group_q[group];
    end
  end

  always_ff @(posedge clk) begin
    table_rdata_q <= table_half_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_end_late_q <= 1'b0;
    end else begin
      table_end_late_q <= table_end_q;
    end
  end

  assign table_done = table_refused_q || table_end_late_q;
  assign table_rdata = table_refused_q ? '0 : table_rdata_q;
  assign table_refused = table_refused_q;

  // Send requests, addresses and the write flag a cycle ahead
  // Every wrapper registers its own copy, because one register here would drive memories across the whole die in the half
  // cycle before their falling-edge registers.
  always_comb begin
    gain_request = {8{launch_now}};
    ff_request = {8{prefetch_now}};
    if (table_grant && table_group == 2'd0) begin
      gain_request[table_macro] = 1'b1;
    end
    if (table_grant && table_group == 2'd1) begin
      ff_request[table_macro] = 1'b1;
    end
    gain_address = launch_now ? {launch_set, launch_row} : table_word;
    ff_address = prefetch_now ? prefetch_index[10:2] : table_word;
  end

  assign macro_write = table_grant && table_write;

  always_ff @(posedge clk) begin
    if (table_grant) begin
      macro_wdata_q <= table_wdata;
      macro_upper_q <= table_address[0];
    end
  end

  assign macro_wdata = macro_wdata_q;
  assign macro_upper = macro_upper_q;

  always_comb begin
    cons_table_launch = '0;
    if (table_grant && table_group == 2'd2) begin
      cons_table_launch[table_macro[1:0]] = 1'b1;
    end
  end

  assign cons_table_address = table_word[7:0];

  // modes and status
  // No kick set follows bunch 2047, as there is no bunch 2048.
  assign output_blocked = bist_sync || expected_q[11];
  assign bist_enable = bist_sync || bist_busy;
  assign bist_owner = owner_q == OWNER_BIST;
  assign train_armed = armed_q;
  assign owner_table = owner_q == OWNER_TABLE;
  assign owner_train = owner_q == OWNER_TRAIN;
  assign bist_mode_sync = bist_sync;
  assign expected = expected_q;
  assign accept_event = accept_now;
  assign drop_event = judged && !accept_now;
  assign drop_cause = cause;

endmodule
