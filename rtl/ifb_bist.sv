// Memory BIST controller

module ifb_bist (
  input  logic        clk,
  input  logic        rst_core_n,
  input  logic        bist_owner,
  input  logic        bist_mode_sync,
  input  logic        bist_start,
  output logic        bist_done,
  output logic [19:0] bist_fail_out,
  output logic [19:0] bist_enable,
  output logic [19:0] bist_men,
  output logic [19:0] bist_wen,
  output logic [19:0] bist_ren,
  output logic [8:0]  bist_address,
  output logic [1:0]  bist_pattern,
  output logic        bist_clear,
  input  logic [19:0] bist_fail_in,
  output logic        bist_busy
);

  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    RUN,
    DRAIN,
    LEAVE
  } state_t;

  state_t      state;
  logic        guard;
  logic        abandon;
  logic [1:0]  group;
  logic        checkerboard;
  logic [2:0]  element;
  logic [8:0]  address;
  logic        write_phase;
  logic        start_port;
  logic        start_previous;
  logic        start;
  logic [19:0] group_macros;
  logic [8:0]  last_address;
  logic        descending;
  logic        has_read;
  logic        has_write;
  logic        op_read;
  logic        invert;
  logic [1:0]  pattern;
  logic        finished_first;
  logic        finished;
  logic        address_done;
  logic        element_done;
  logic        enable_phase;
  logic        wen;
  logic        ren;

  // Register the start port
  // The clock runs only once bist_mode is synchronized, so a rise of bist_start before ownership would otherwise be seen
  // at the first edge. Until BIST owns the macros the previous value reads as high, and such a rise is ignored.
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      start_port <= 1'b0;
      start_previous <= 1'b0;
    end else begin
      start_port <= bist_start;
      start_previous <= start_port | ~bist_owner;
    end
  end

  assign start = start_port & ~start_previous & bist_owner & (state == IDLE);

  // Decode the group
  always_comb begin
    case (group)
      2'd0: group_macros = 20'h000ff;
      2'd1: group_macros = 20'h0ff00;
      default: group_macros = 20'hf0000;
    endcase
  end

  assign last_address = (group == 2'd2) ? 9'd255 : 9'd511;

  // Decode the March C- element
  // Elements 0 to 5 are: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0
  // and up r0, where 0 is the background and 1 its inverse.
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign has_read = element != 3'd0;
  assign has_write = element != 3'd5;
  assign op_read = has_read & ~write_phase;

  always_comb begin
    if (op_read) begin
      invert = (element == 3'd2) || (element == 3'd4);
    end else begin
      invert = (element == 3'd1) || (element == 3'd3);
    end
  end

  // Form the background
  // The checkerboard alternates bits and is inverted on odd addresses. The
  // wrappers repeat these two bits across the word.
  always_comb begin
    for (int bit_index = 0; bit_index < 2; bit_index++) begin
      pattern[bit_index] = (checkerboard & (bit_index[0] ~^ address[0])) ^ invert;
    end
  end

  assign address_done = ~(has_read & has_write & ~write_phase);
  assign element_done = descending ? (address == 9'd0) : (address == last_address);

  // Step through groups, backgrounds, elements and addresses
  // A run that sees the synchronized bist_mode low is abandoned: it goes
  // through the drain and leave guard cycles to idle and raises no done flag.
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      state <= IDLE;
      guard <= 1'b0;
      abandon <= 1'b0;
      group <= 2'd0;
      checkerboard <= 1'b0;
      element <= 3'd0;
      address <= 9'd0;
      write_phase <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= ENTER;
            abandon <= 1'b0;
            group <= 2'd0;
            checkerboard <= 1'b0;
            element <= 3'd0;
            address <= 9'd0;
            write_phase <= 1'b0;
          end
        end
        ENTER: begin
          guard <= ~guard;
          if (!bist_mode_sync) begin
            state <= DRAIN;
            guard <= 1'b0;
            abandon <= 1'b1;
          end else if (guard) begin
            state <= RUN;
          end
        end
        RUN: begin
          if (!bist_mode_sync) begin
            state <= DRAIN;
            write_phase <= 1'b0;
            abandon <= 1'b1;
          end else if (!address_done) begin
            write_phase <= 1'b1;
          end else begin
            write_phase <= 1'b0;
            if (!element_done) begin
              address <= descending ? address - 9'd1 : address + 9'd1;
            end else if (element != 3'd5) begin
              element <= element + 3'd1;
              address <= (element == 3'd2 || element == 3'd3) ? last_address : 9'd0;
            end else if (!checkerboard) begin
              checkerboard <= 1'b1;
              element <= 3'd0;
              address <= 9'd0;
            end else begin
              state <= DRAIN;
            end
          end
        end
        DRAIN: begin
          guard <= ~guard;
          abandon <= abandon | ~bist_mode_sync;
          if (guard) begin
            state <= LEAVE;
          end
        end
        LEAVE: begin
          guard <= ~guard;
          abandon <= abandon | ~bist_mode_sync;
          if (guard) begin
            if (group == 2'd2 || abandon || !bist_mode_sync) begin
              state <= IDLE;
            end else begin
              state <= ENTER;
              group <= group + 2'd1;
              checkerboard <= 1'b0;
              element <= 3'd0;
              address <= 9'd0;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Drive the macro ports from registers
  // The BIST enable of a group is raised two cycles before its first
  // operation and dropped two cycles after its last, with every memory
  // enable low, to keep the macro's guard cycle around a change of
  // A_BIST_EN.
  assign enable_phase = (state == ENTER) || (state == RUN) || (state == DRAIN);

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      bist_enable <= '0;
      bist_men <= '0;
      wen <= 1'b0;
      ren <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_enable <= enable_phase ? group_macros : 20'd0;
      bist_men <= (state == RUN) ? group_macros : 20'd0;
      wen <= (state == RUN) & ~op_read;
      ren <= (state == RUN) & op_read;
      bist_clear <= start;
    end
  end

  assign bist_wen = {20{wen}};
  assign bist_ren = {20{ren}};

  always_ff @(posedge clk) begin
    bist_address <= address;
    bist_pattern <= pattern;
  end

  // Report the result
  // The wrappers take the port one cycle late and compare in two steps, so the
  // last comparison reaches the fail flags two cycles after the final guard.
  // The done flag waits for it.
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      finished_first <= 1'b0;
      finished <= 1'b0;
      bist_done <= 1'b0;
      bist_fail_out <= '0;
    end else begin
      finished_first <= state == LEAVE && guard && group == 2'd2 && !abandon && bist_mode_sync;
      finished <= finished_first;
      if (start) begin
        bist_done <= 1'b0;
      end else if (finished) begin
        bist_done <= 1'b1;
      end
      if (start) begin
        bist_fail_out <= '0;
      end else begin
        bist_fail_out <= bist_fail_in;
      end
    end
  end

  // Report busy until the done flag has settled
  // The clock gate stays open while busy, so a run that bist_mode cuts is
  // left through its guard cycles and the done flag is never left half-way.
  assign bist_busy = (state != IDLE) || finished_first || finished;

endmodule
