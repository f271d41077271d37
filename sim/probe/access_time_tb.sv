// Register-port access time probe

module access_time_tb;
  timeunit 1ns;
  timeprecision 1ps;

  logic clk = 0;
  logic cfg_clk = 0;
  logic rst_n = 0;
  logic cfg_rst_n = 0;
  logic cfg_req = 0;
  logic cfg_we = 0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  wire cfg_ack;
  wire [31:0] cfg_rdata;
  wire kick_valid;
  wire [11:0] kick_bunch;
  wire [111:0] kick_data;
  wire [15:0] scan_out;
  wire bist_done;
  wire [19:0] bist_fail;

  ifb dut (
    .clk(clk), .rst_n(rst_n), .cfg_clk(cfg_clk), .cfg_rst_n(cfg_rst_n), .test_clk(1'b0), .test_mode(1'b0),
    .scan_en(1'b0), .bist_mode(1'b0), .bist_start(1'b0), .tm_train_start(1'b0), .tm_train_end(1'b0),
    .bpm_valid(1'b0), .bpm_bunch(12'd0), .bpm_data(256'd0), .kick_limit(8'd0), .kick_valid(kick_valid),
    .kick_bunch(kick_bunch), .kick_data(kick_data), .cfg_req(cfg_req), .cfg_we(cfg_we), .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata), .cfg_ack(cfg_ack), .cfg_rdata(cfg_rdata), .scan_in(16'd0), .scan_out(scan_out),
    .bist_done(bist_done), .bist_fail(bist_fail)
  );

  // clk at 8 ns; cfg_clk at +cfg_half_ps twice (default 20.026 ns, whose phase against clk drifts), started
  // +cfg_offset_ps late
  real cfg_half = 10.013;
  real cfg_offset = 0.0;
  always #4.0 clk = ~clk;
  initial begin
    int value;
    if ($value$plusargs("cfg_half_ps=%d", value)) cfg_half = value / 1000.0;
    if ($value$plusargs("cfg_offset_ps=%d", value)) cfg_offset = value / 1000.0;
    #(cfg_offset);
    forever #(cfg_half) cfg_clk = ~cfg_clk;
  end

  int shortest [4] = '{99, 99, 99, 99};
  int longest [4] = '{0, 0, 0, 0};
  string names [4] = '{"control register", "unused address", "table write", "table read"};
  int failures = 0;

  // Count cfg_clk edges from the one after which cfg_req is high to the one after which cfg_ack is high
  task automatic access(int kind, bit write, logic [15:0] address, bit back_to_back, bit measured = 1);
    int count;
    if (!back_to_back) begin
      @(posedge cfg_clk);
      #1;
    end
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = 32'h1234_5678;
    cfg_req = 1;
    count = 0;
    do begin
      @(posedge cfg_clk);
      #1;
      count++;
    end while (!cfg_ack && count < 50);
    if (!cfg_ack) begin
      $display("ERROR: no acknowledge for %s 0x%04h", names[kind], address);
      failures++;
    end
    if (!back_to_back || measured) begin
      if (count < shortest[kind]) shortest[kind] = count;
      if (count > longest[kind]) longest[kind] = count;
    end
    cfg_req = 0;
    do begin
      @(posedge cfg_clk);
      #1;
    end while (cfg_ack);
    // an idle port waits a few cycles more; a back-to-back requester raises the next request after this edge
    if (!back_to_back) repeat (6) @(posedge cfg_clk);
  endtask

  initial begin
    repeat (10) @(posedge cfg_clk);
    rst_n = 1;
    cfg_rst_n = 1;
    repeat (10) @(posedge cfg_clk);

    // idle port, phases swept by the period difference
    for (int i = 0; i < 200; i++) begin
      access(0, 0, 16'h8000, 0);
      access(1, 0, 16'h8010, 0);
      access(2, 1, 16'(i % 512 << 1), 0);
      access(3, 0, 16'(i % 512 << 1), 0);
    end
    for (int kind = 0; kind < 4; kind++)
      $display("FIGURE access_cycles idle, %s: %0d to %0d", names[kind], shortest[kind], longest[kind]);

    // table halves back to back
    shortest = '{99, 99, 99, 99};
    longest = '{0, 0, 0, 0};
    access(0, 0, 16'h8000, 0);
    access(0, 0, 16'h8000, 1, 0);
    for (int i = 0; i < 200; i++) begin
      access(2, 1, 16'(i % 512 << 1), 1);
      access(3, 0, 16'(i % 512 << 1), 1);
    end
    for (int kind = 2; kind < 4; kind++)
      $display("FIGURE access_cycles back to back, %s: %0d to %0d", names[kind], shortest[kind], longest[kind]);

    if (failures == 0) $display("PROBE DONE");
    else $display("PROBE FAIL");
    $finish;
  end
endmodule
