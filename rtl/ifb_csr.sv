// Control registers

module ifb_csr #(
  parameter int LANES = 32
) (
  input  logic         clk,
  input  logic         rst_n,

  // register port, clk side
  input  logic         access_start,
  input  logic         access_write,
  input  logic [15:0]  access_address,
  input  logic [31:0]  access_wdata,
  output logic         access_done,
  output logic [31:0]  access_rdata,

  // tables through the sequencer
  output logic         table_start,
  output logic         table_write,
  output logic [15:0]  table_address,
  output logic [31:0]  table_wdata,
  input  logic         table_done,
  input  logic [31:0]  table_rdata,
  input  logic         table_refused,

  // status sources
  input  logic         train_armed,
  input  logic         owner_table,
  input  logic         owner_train,
  input  logic         owner_bist,
  input  logic         bist_mode_sync,
  input  logic         bist_done,
  input  logic [12:0]  expected,
  input  logic         accept_event,
  input  logic         drop_event,
  input  logic [2:0]   drop_cause,
  input  logic         kick_event
);

  localparam logic [15:0] ADDRESS_IDENT = 16'h8000;
  localparam logic [15:0] ADDRESS_STATUS = 16'h8001;
  localparam logic [15:0] ADDRESS_CLEAR = 16'h8002;
  localparam logic [15:0] ADDRESS_EXPECTED = 16'h8003;
  localparam logic [15:0] ADDRESS_ACCEPTED = 16'h8004;
  localparam logic [15:0] ADDRESS_DROPPED = 16'h8005;
  localparam logic [15:0] ADDRESS_KICKSETS = 16'h8006;

  logic        table_access;
  logic        register_write;
  logic        register_done_q;
  logic [31:0] register_rdata_q;
  logic [31:0] register_rdata;
  logic        refused_q;
  logic [2:0]  cause_q;
  logic [31:0] accepted_q;
  logic [31:0] dropped_q;
  logic [31:0] kicksets_q;
  logic [31:0] status;

  logic        request_start_q;
  logic        request_write_q;
  logic [15:0] request_address_q;
  logic [31:0] request_wdata_q;

  // take the held request into the clk domain
  // The held address and data cross from cfg_clk; registering them here keeps the decode out of the crossing's bound.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_start_q <= 1'b0;
    end else begin
      request_start_q <= access_start;
    end
  end

  always_ff @(posedge clk) begin
    if (access_start) begin
      request_write_q <= access_write;
      request_address_q <= access_address;
      request_wdata_q <= access_wdata;
    end
  end

  assign table_write = request_write_q;
  assign table_address = request_address_q;
  assign table_wdata = request_wdata_q;

  // decode
  assign table_access = request_address_q < 16'h4800;
  assign table_start = request_start_q && table_access;
  assign register_write = request_start_q && !table_access && request_write_q;

  assign status = {19'd0, bist_done, bist_mode_sync, cause_q, 3'd0, refused_q, owner_bist, owner_train, owner_table, train_armed};

  always_comb begin
    case (request_address_q)
      ADDRESS_IDENT: register_rdata = {16'h5954, 8'h01, 8'(LANES)};
      ADDRESS_STATUS: register_rdata = status;
      ADDRESS_EXPECTED: register_rdata = {19'd0, expected};
      ADDRESS_ACCEPTED: register_rdata = accepted_q;
      ADDRESS_DROPPED: register_rdata = dropped_q;
      ADDRESS_KICKSETS: register_rdata = kicksets_q;
      default: register_rdata = '0;
    endcase
  end

  // control registers and unused addresses answer in the next cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      register_done_q <= 1'b0;
    end else begin
      register_done_q <= request_start_q && !table_access;
    end
  end

  always_ff @(posedge clk) begin
    if (request_start_q) begin
      register_rdata_q <= request_write_q ? 32'd0 : register_rdata;
    end
  end

  assign access_done = register_done_q || table_done;
  assign access_rdata = table_done ? table_rdata : register_rdata_q;

  // sticky refusal and last drop cause
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refused_q <= 1'b0;
      cause_q <= '0;
    end else begin
      if (table_refused) begin
        refused_q <= 1'b1;
      end else if (register_write && request_address_q == ADDRESS_CLEAR && request_wdata_q[4]) begin
        refused_q <= 1'b0;
      end
      if (drop_event) begin
        cause_q <= drop_cause;
      end else if (register_write && request_address_q == ADDRESS_CLEAR && request_wdata_q[8]) begin
        cause_q <= '0;
      end
    end
  end

  // Clear a counter on a write. An event in the clearing cycle is still counted.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted_q <= '0;
      dropped_q <= '0;
      kicksets_q <= '0;
    end else begin
      if (register_write && request_address_q == ADDRESS_ACCEPTED) begin
        accepted_q <= 32'(accept_event);
      end else begin
        accepted_q <= accepted_q + 32'(accept_event);
      end
      if (register_write && request_address_q == ADDRESS_DROPPED) begin
        dropped_q <= 32'(drop_event);
      end else begin
        dropped_q <= dropped_q + 32'(drop_event);
      end
      if (register_write && request_address_q == ADDRESS_KICKSETS) begin
        kicksets_q <= 32'(kick_event);
      end else begin
        kicksets_q <= kicksets_q + 32'(kick_event);
      end
    end
  end

endmodule
