// Yellowtail-IFB top

module ifb #(
  parameter int LANES = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         test_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         bpm_valid,
  input  logic [11:0]  bpm_bunch,
  input  logic [255:0] bpm_data,
  output logic         kick_valid,
  output logic [11:0]  kick_bunch,
  output logic [111:0] kick_data,
  input  logic [7:0]   kick_limit,

  input  logic         tm_train_start,
  input  logic         tm_train_end,

  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [15:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  input  logic         bist_mode,
  input  logic         bist_start,
  output logic         bist_done,
  output logic [19:0]  bist_fail
);

  // clocks and resets
  logic clk_core;
  logic cfg_clk_core;
  logic clk_lanes;
  logic clk_state;
  logic clk_bist;
  logic rst_core_n;
  logic rst_cfg_n;
  logic rst_to_cfg_n;
  logic lanes_enable;
  logic state_enable;
  logic bist_enable;

  // register port
  logic        access_start;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;
  logic        table_write;
  logic [15:0] table_address;
  logic [31:0] table_wdata;
  logic        table_start;
  logic        table_done;
  logic [31:0] table_rdata;
  logic        table_refused;

  // status
  logic        train_armed;
  logic        owner_table;
  logic        owner_train;
  logic        bist_owner;
  logic        bist_mode_sync;
  logic [12:0] expected;
  logic        accept_event;
  logic        drop_event;
  logic [2:0]  drop_cause;

  // memories
  logic [7:0]       gain_request;
  logic [8:0]       gain_address;
  logic [7:0][63:0] gain_rdata;
  logic [7:0]       ff_request;
  logic [8:0]       ff_address;
  logic [7:0][63:0] ff_rdata;
  logic [3:0]       cons_request;
  logic [3:0][7:0]  cons_address;
  logic [3:0][63:0] cons_rdata;
  logic [19:0]      readback_select;
  logic             readback_upper;
  logic [19:0][31:0] readback_data;
  logic             macro_write;
  logic [31:0]      macro_wdata;
  logic             macro_upper;
  logic [3:0]       cons_table_launch;
  logic [7:0]       cons_table_address;

  // BIST
  logic [19:0] bist_macro_enable;
  logic [19:0] bist_men;
  logic [19:0] bist_wen;
  logic [19:0] bist_ren;
  logic [8:0]  bist_address;
  logic [1:0]  bist_pattern;
  logic        bist_clear;
  logic [19:0] bist_macro_fail;
  logic        bist_busy;

  // datapath
  logic [31:0][15:0]        measurement;
  logic                     beat_valid;
  logic [11:0]              beat_bunch;
  logic                     operand_load;
  logic [1:0]               operand_kind;
  logic                     operand_plane;
  logic                     operand_high;
  logic                     issue;
  logic                     issue_half;
  logic [LANES/2-1:0][32:0] pair_sum;
  logic [3:0]               tree_row;
  logic                     result_valid;
  logic [3:0]               result_row;
  logic                     clear_state;
  logic [7:0][27:0]         kick_sum;
  logic [11:0][15:0]        state;
  logic [11:0][15:0]        prediction;
  logic [7:0][13:0]         feedforward;
  logic [7:0]               enable;
  logic [11:0]              kick_index;
  logic                     pattern_load;
  logic                     start_kicks;
  logic                     output_blocked;
  logic [7:0][13:0]         kick;

  // scan chains are stitched after placement
  assign scan_out = '0;

  ifb_clkrst u_clkrst (
    .clk          (clk),
    .cfg_clk      (cfg_clk),
    .test_clk     (test_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .rst_n        (rst_n),
    .cfg_rst_n    (cfg_rst_n),
    .lanes_enable (lanes_enable),
    .state_enable (state_enable),
    .bist_enable  (bist_enable),
    .clk_core     (clk_core),
    .cfg_clk_core (cfg_clk_core),
    .clk_lanes    (clk_lanes),
    .clk_state    (clk_state),
    .clk_bist     (clk_bist),
    .rst_core_n   (rst_core_n),
    .rst_cfg_n    (rst_cfg_n),
    .rst_to_cfg_n (rst_to_cfg_n)
  );

  ifb_cfg u_cfg (
    .cfg_clk        (cfg_clk_core),
    .rst_cfg_n      (rst_cfg_n),
    .rst_to_cfg_n   (rst_to_cfg_n),
    .cfg_req        (cfg_req),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .clk            (clk_core),
    .rst_core_n     (rst_core_n),
    .access_start   (access_start),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_rdata   (access_rdata)
  );

  ifb_csr #(
    .LANES (LANES)
  ) u_csr (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .access_start   (access_start),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_rdata   (access_rdata),
    .table_start    (table_start),
    .table_write    (table_write),
    .table_address  (table_address),
    .table_wdata    (table_wdata),
    .table_done     (table_done),
    .table_rdata    (table_rdata),
    .table_refused  (table_refused),
    .train_armed    (train_armed),
    .owner_table    (owner_table),
    .owner_train    (owner_train),
    .owner_bist     (bist_owner),
    .bist_mode_sync (bist_mode_sync),
    .bist_done      (bist_done),
    .expected       (expected),
    .accept_event   (accept_event),
    .drop_event     (drop_event),
    .drop_cause     (drop_cause),
    .kick_event     (kick_valid)
  );

  ifb_seq #(
    .LANES (LANES)
  ) u_seq (
    .clk                (clk_core),
    .rst_n              (rst_core_n),
    .tm_train_start     (tm_train_start),
    .tm_train_end       (tm_train_end),
    .bist_mode          (bist_mode),
    .bist_busy          (bist_busy),
    .beat_valid         (beat_valid),
    .beat_bunch         (beat_bunch),
    .table_start        (table_start),
    .table_write        (table_write),
    .table_address      (table_address),
    .table_wdata        (table_wdata),
    .table_done         (table_done),
    .table_rdata        (table_rdata),
    .table_refused      (table_refused),
    .gain_request       (gain_request),
    .gain_address       (gain_address),
    .ff_request         (ff_request),
    .ff_address         (ff_address),
    .ff_rdata           (ff_rdata),
    .readback_select    (readback_select),
    .readback_upper     (readback_upper),
    .readback_data      (readback_data),
    .macro_write        (macro_write),
    .macro_wdata        (macro_wdata),
    .macro_upper        (macro_upper),
    .cons_table_launch  (cons_table_launch),
    .cons_table_address (cons_table_address),
    .operand_load       (operand_load),
    .operand_kind       (operand_kind),
    .operand_plane      (operand_plane),
    .operand_high       (operand_high),
    .issue              (issue),
    .issue_half         (issue_half),
    .tree_row           (tree_row),
    .result_valid       (result_valid),
    .result_row         (result_row),
    .clear_state        (clear_state),
    .feedforward        (feedforward),
    .enable             (enable),
    .kick_index         (kick_index),
    .pattern_load       (pattern_load),
    .start_kicks        (start_kicks),
    .output_blocked     (output_blocked),
    .lanes_enable       (lanes_enable),
    .state_enable       (state_enable),
    .bist_enable        (bist_enable),
    .bist_owner         (bist_owner),
    .train_armed        (train_armed),
    .owner_table        (owner_table),
    .owner_train        (owner_train),
    .bist_mode_sync     (bist_mode_sync),
    .expected           (expected),
    .accept_event       (accept_event),
    .drop_event         (drop_event),
    .drop_cause         (drop_cause)
  );

  ifb_bpm u_bpm (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .bpm_valid   (bpm_valid),
    .bpm_bunch   (bpm_bunch),
    .bpm_data    (bpm_data),
    .beat_valid  (beat_valid),
    .beat_bunch  (beat_bunch),
    .measurement (measurement)
  );

  ifb_lanes #(
    .LANES (LANES)
  ) u_lanes (
    .clk           (clk_lanes),
    .measurement   (measurement),
    .state         (state),
    .kick          (kick),
    .prediction    (prediction),
    .operand_load  (operand_load),
    .operand_kind  (operand_kind),
    .operand_plane (operand_plane),
    .operand_high  (operand_high),
    .issue         (issue),
    .issue_half    (issue_half),
    .coefficient   (gain_rdata),
    .pair_sum      (pair_sum)
  );

  ifb_state #(
    .LANES (LANES)
  ) u_state (
    .clk          (clk_state),
    .pair_sum     (pair_sum),
    .tree_row     (tree_row),
    .result_valid (result_valid),
    .result_row   (result_row),
    .clear        (clear_state),
    .feedforward  (feedforward),
    .kick_sum     (kick_sum),
    .state        (state),
    .prediction   (prediction)
  );

  ifb_alloc #(
    .LANES (LANES)
  ) u_alloc (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .kick_limit     (kick_limit),
    .kick_valid     (kick_valid),
    .kick_bunch     (kick_bunch),
    .kick_data      (kick_data),
    .kick           (kick),
    .kick_sum       (kick_sum),
    .state          (state),
    .feedforward    (feedforward),
    .enable         (enable),
    .kick_index     (kick_index),
    .pattern_load   (pattern_load),
    .start_kicks    (start_kicks),
    .output_blocked (output_blocked),
    .table_launch   (cons_table_launch),
    .table_address  (cons_table_address),
    .cons_request   (cons_request),
    .cons_address   (cons_address),
    .cons_rdata     (cons_rdata)
  );

  ifb_bist u_bist (
    .clk            (clk_bist),
    .rst_core_n     (rst_core_n),
    .bist_owner     (bist_owner),
    .bist_mode_sync (bist_mode_sync),
    .bist_start     (bist_start),
    .bist_done      (bist_done),
    .bist_fail_out  (bist_fail),
    .bist_enable    (bist_macro_enable),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_address   (bist_address),
    .bist_pattern   (bist_pattern),
    .bist_clear     (bist_clear),
    .bist_fail_in   (bist_macro_fail),
    .bist_busy      (bist_busy)
  );

  // gain memories
  for (genvar g = 0; g < 8; g++) begin : gen_gain
    ifb_sram #(
      .ADDR_WIDTH (9)
    ) u_gain (
      .clk          (clk_core),
      .rst_core_n   (rst_core_n),
      .scan_en      (scan_en),
      .request_next (gain_request[g]),
      .write_next   (macro_write),
      .address_next (gain_address),
      .write_data   (macro_wdata),
      .write_upper  (macro_upper),
      .read_data    (gain_rdata[g]),
      .readback_select (readback_select[0 + g]),
      .readback_upper  (readback_upper),
      .readback_data   (readback_data[0 + g]),
      .bist_enable  (bist_macro_enable[g]),
      .bist_men     (bist_men[g]),
      .bist_wen     (bist_wen[g]),
      .bist_ren     (bist_ren[g]),
      .bist_address (bist_address),
      .bist_pattern (bist_pattern),
      .bist_clear   (bist_clear),
      .bist_fail    (bist_macro_fail[g])
    );
  end

  // feedforward and control word memories
  for (genvar g = 0; g < 8; g++) begin : gen_ff
    ifb_sram #(
      .ADDR_WIDTH (9),
      .INTERLEAVE (1'b1)
    ) u_ff (
      .clk          (clk_core),
      .rst_core_n   (rst_core_n),
      .scan_en      (scan_en),
      .request_next (ff_request[g]),
      .write_next   (macro_write),
      .address_next (ff_address),
      .write_data   (macro_wdata),
      .write_upper  (macro_upper),
      .read_data    (ff_rdata[g]),
      .readback_select (readback_select[8 + g]),
      .readback_upper  (readback_upper),
      .readback_data   (readback_data[8 + g]),
      .bist_enable  (bist_macro_enable[8 + g]),
      .bist_men     (bist_men[8 + g]),
      .bist_wen     (bist_wen[8 + g]),
      .bist_ren     (bist_ren[8 + g]),
      .bist_address (bist_address),
      .bist_pattern (bist_pattern),
      .bist_clear   (bist_clear),
      .bist_fail    (bist_macro_fail[8 + g])
    );
  end

  // constrained gain memories
  for (genvar g = 0; g < 4; g++) begin : gen_cons
    ifb_sram #(
      .ADDR_WIDTH (8)
    ) u_cons (
      .clk          (clk_core),
      .rst_core_n   (rst_core_n),
      .scan_en      (scan_en),
      .request_next (cons_request[g]),
      .write_next   (macro_write),
      .address_next (cons_address[g]),
      .write_data   (macro_wdata),
      .write_upper  (macro_upper),
      .read_data    (cons_rdata[g]),
      .readback_select (readback_select[16 + g]),
      .readback_upper  (readback_upper),
      .readback_data   (readback_data[16 + g]),
      .bist_enable  (bist_macro_enable[16 + g]),
      .bist_men     (bist_men[16 + g]),
      .bist_wen     (bist_wen[16 + g]),
      .bist_ren     (bist_ren[16 + g]),
      .bist_address (bist_address[7:0]),
      .bist_pattern (bist_pattern),
      .bist_clear   (bist_clear),
      .bist_fail    (bist_macro_fail[16 + g])
    );
  end

endmodule
