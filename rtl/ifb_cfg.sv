// Register-port crossing

module ifb_cfg (
  input  logic        cfg_clk,
  input  logic        rst_cfg_n,
  input  logic        rst_to_cfg_n,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  input  logic        clk,
  input  logic        rst_core_n,
  output logic        access_start,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  logic        request_level;
  logic        served;
  logic        ack_seen;
  logic        ack_reset_n;
  logic        take;
  logic        arrived;
  logic        held_write;
  logic [15:0] held_address;
  logic [31:0] held_wdata;
  logic        request_seen;
  logic        access_busy;
  logic        ack_level;
  logic [31:0] read_hold;

  // Take a request
  // A new access needs the previous one fully returned to zero: the
  // acknowledge seen low, and cfg_req seen low since the last acknowledge.
  assign take = cfg_req & ~request_level & ~served & ~ack_seen;
  assign arrived = request_level & ack_seen;

  // Hold the access at the port
  always_ff @(posedge cfg_clk) begin
    if (take) begin
      held_write <= cfg_we;
      held_address <= cfg_addr;
      held_wdata <= cfg_wdata;
    end
  end

  // Drive the request level
  // The level falls only once cfg_ack has been high for a full cycle, or when
  // an access returns for a request that was already dropped. An acknowledge
  // that rst_n clears at the edge that set it is then never counted, and the
  // access is repeated after the reset.
  always_ff @(posedge cfg_clk or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      request_level <= 1'b0;
    end else if (take) begin
      request_level <= 1'b1;
    end else if (cfg_ack || (arrived && !cfg_req)) begin
      request_level <= 1'b0;
    end
  end

  // Mark a request held past its acknowledge
  always_ff @(posedge cfg_clk or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      served <= 1'b0;
    end else if (request_level && cfg_ack && cfg_req) begin
      served <= 1'b1;
    end else if (!cfg_req) begin
      served <= 1'b0;
    end
  end

  // Synchronize the acknowledge
  ifb_sync #(
    .RESET_VALUE (1'b0)
  ) u_ack_sync (
    .clk      (cfg_clk),
    .rst_n    (rst_to_cfg_n),
    .data_in  (ack_level),
    .data_out (ack_seen)
  );

  // Acknowledge and return read data
  // Every low sample of cfg_req clears the acknowledge, ahead of an arrival,
  // so that a request raised again at once waits for cfg_ack to fall.
  assign ack_reset_n = rst_cfg_n & rst_to_cfg_n;

  always_ff @(posedge cfg_clk or negedge ack_reset_n) begin
    if (!ack_reset_n) begin
      cfg_ack <= 1'b0;
    end else if (!cfg_req) begin
      cfg_ack <= 1'b0;
    end else if (arrived) begin
      cfg_ack <= 1'b1;
    end
  end

  always_ff @(posedge cfg_clk or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      cfg_rdata <= '0;
    end else if (arrived) begin
      cfg_rdata <= read_hold;
    end
  end

  // Synchronize the request
  ifb_sync #(
    .RESET_VALUE (1'b0)
  ) u_req_sync (
    .clk      (clk),
    .rst_n    (rst_core_n),
    .data_in  (request_level),
    .data_out (request_seen)
  );

  // Run the access
  assign access_start = request_seen & ~access_busy & ~ack_level;
  assign access_write = held_write;
  assign access_address = held_address;
  assign access_wdata = held_wdata;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      access_busy <= 1'b0;
      ack_level <= 1'b0;
    end else if (access_start) begin
      access_busy <= 1'b1;
    end else if (access_busy && access_done) begin
      access_busy <= 1'b0;
      ack_level <= 1'b1;
    end else if (ack_level && !request_seen) begin
      ack_level <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (access_busy && access_done) begin
      read_hold <= access_rdata;
    end
  end

endmodule
