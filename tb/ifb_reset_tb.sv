// Four-state reset testbench

module ifb_reset_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CLK_PERIOD = 8ns;
  localparam realtime CFG_PERIOD = 20ns;
  localparam realtime CFG_PHASE = 3ns;
  localparam int IDLE_CFG_CYCLES = 5;
  localparam int RESET_CFG_CYCLES = 10;
  localparam int SETTLE_CFG_CYCLES = 4;
  localparam int CHECK_CLK_CYCLES = 400;
  localparam int ACK_TIMEOUT_CFG_CYCLES = 50;
  localparam int SHOWN_ERRORS = 10;
  localparam logic [15:0] IDENT_ADDRESS = 16'h8000;

  // ports
  logic clk;
  logic cfg_clk;
  logic test_clk;
  logic rst_n;
  logic cfg_rst_n;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  logic bist_mode;
  logic bist_start;
  logic tm_train_start;
  logic tm_train_end;
  logic bpm_valid;
  logic [11:0] bpm_bunch;
  logic [255:0] bpm_data;
  logic [7:0] kick_limit;
  logic cfg_req;
  logic cfg_we;
  logic [15:0] cfg_addr;
  logic [31:0] cfg_wdata;
  wire kick_valid;
  wire [11:0] kick_bunch;
  wire [111:0] kick_data;
  wire cfg_ack;
  wire [31:0] cfg_rdata;
  wire [15:0] scan_out;
  wire bist_done;
  wire [19:0] bist_fail;

  ifb dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .test_clk       (test_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .bpm_valid      (bpm_valid),
    .bpm_bunch      (bpm_bunch),
    .bpm_data       (bpm_data),
    .kick_valid     (kick_valid),
    .kick_bunch     (kick_bunch),
    .kick_data      (kick_data),
    .kick_limit     (kick_limit),
    .tm_train_start (tm_train_start),
    .tm_train_end   (tm_train_end),
    .cfg_req        (cfg_req),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .bist_mode      (bist_mode),
    .bist_start     (bist_start),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail)
  );

  typedef enum {IDLE, IN_RESET, SETTLING, RUNNING, ACCESS} phase_t;
  phase_t phase = IDLE;
  int errors;
  int samples;
  bit skip_reset;
  realtime known_from;

  // Clocks
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    cfg_clk = 1'b0;
    #(CFG_PHASE);
    forever #(CFG_PERIOD / 2) cfg_clk = ~cfg_clk;
  end

  function automatic bit control_unknown();
    return $isunknown({kick_valid, kick_bunch, cfg_ack, bist_done, bist_fail});
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors <= SHOWN_ERRORS) $display("ERROR %0t: %s", $realtime, text);
  endfunction

  // Sample the outputs every nanosecond, half way between clock edges
  initial begin
    #0.5ns;
    forever begin
      case (phase)
        IN_RESET: begin
          samples++;
          if (kick_valid !== 1'b0 || bist_done !== 1'b0 || bist_fail !== '0 || cfg_ack !== 1'b0) begin
            fail($sformatf("in reset: kick_valid %b bist_done %b bist_fail %h cfg_ack %b", kick_valid, bist_done,
                           bist_fail, cfg_ack));
          end else if (known_from == 0) begin
            known_from = $realtime;
          end
        end
        RUNNING, ACCESS: begin
          samples++;
          if (control_unknown()) begin
            fail($sformatf("kick_valid %b kick_bunch %h cfg_ack %b bist_done %b bist_fail %h", kick_valid, kick_bunch,
                           cfg_ack, bist_done, bist_fail));
          end else if (kick_valid !== 1'b0 || bist_done !== 1'b0 || bist_fail !== '0 ||
                       (phase == RUNNING && cfg_ack !== 1'b0)) begin
            fail($sformatf("idle outputs active: kick_valid %b bist_done %b bist_fail %h cfg_ack %b", kick_valid,
                           bist_done, bist_fail, cfg_ack));
          end
        end
        default: ;
      endcase
      #1ns;
    end
  end

  task automatic read_register(input logic [15:0] address, output logic [31:0] data, output bit done);
    @(negedge cfg_clk);
    cfg_we = 1'b0;
    cfg_addr = address;
    cfg_req = 1'b1;
    done = 1'b0;
    for (int cycle = 0; cycle < ACK_TIMEOUT_CFG_CYCLES && !done; cycle++) begin
      @(negedge cfg_clk);
      done = cfg_ack === 1'b1;
    end
    data = cfg_rdata;
    cfg_req = 1'b0;
    if (!done) return;
    done = 1'b0;
    for (int cycle = 0; cycle < ACK_TIMEOUT_CFG_CYCLES && !done; cycle++) begin
      @(negedge cfg_clk);
      done = cfg_ack === 1'b0;
    end
  endtask

  initial begin
    logic [31:0] ident;
    bit acknowledged;
    realtime asserted;

    skip_reset = $test$plusargs("skip_reset");
    $timeformat(-9, 1, " ns", 0);
    $display("reset: control outputs kick_valid kick_bunch cfg_ack bist_done bist_fail");
    $display("reset: data outputs kick_data cfg_rdata scan_out, reported only");

    // Hold the inputs idle in functional mode, with both resets high while the state is unknown
    test_clk = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    bist_mode = 1'b0;
    bist_start = 1'b0;
    tm_train_start = 1'b0;
    tm_train_end = 1'b0;
    bpm_valid = 1'b0;
    bpm_bunch = '0;
    bpm_data = '0;
    kick_limit = '0;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (IDLE_CFG_CYCLES) @(posedge cfg_clk);
    $display("reset: %0t clocks running, control outputs %s", $realtime, control_unknown() ? "unknown" : "known");

    // Assert both resets between clock edges
    #1.5ns;
    asserted = $realtime;
    if (skip_reset) begin
      $display("reset: %0t reset skipped (+skip_reset)", $realtime);
    end else begin
      rst_n = 1'b0;
      cfg_rst_n = 1'b0;
      $display("reset: %0t rst_n and cfg_rst_n low", $realtime);
      #0.2ns;
      phase = IN_RESET;
    end
    repeat (RESET_CFG_CYCLES) @(posedge cfg_clk);
    #2.5ns;
    phase = SETTLING;
    rst_n = 1'b1;
    #7ns;
    cfg_rst_n = 1'b1;
    if (known_from > 0) begin
      $display("reset: %0t released; control outputs at their reset values from %0t after assertion", $realtime,
               known_from - asserted);
    end else begin
      $display("reset: %0t released; control outputs never at their reset values", $realtime);
    end

    // Let the reset pass the synchronizers and the acknowledge crossing
    repeat (SETTLE_CFG_CYCLES) @(posedge cfg_clk);
    phase = RUNNING;
    $display("reset: %0t checking control outputs for %0d clk cycles", $realtime, CHECK_CLK_CYCLES);
    for (int cycle = 0; cycle < CHECK_CLK_CYCLES; cycle += 100) begin
      repeat (100) @(posedge clk);
      $display("reset: %0t clk cycle %0d, %0d samples, %0d errors", $realtime, cycle + 100, samples, errors);
    end

    // Read IDENT, which shows that both domains came out of reset
    phase = ACCESS;
    read_register(IDENT_ADDRESS, ident, acknowledged);
    samples++;
    if (!acknowledged) begin
      fail($sformatf("no complete handshake for IDENT within %0d cfg_clk cycles", ACK_TIMEOUT_CFG_CYCLES));
    end else if ($isunknown(ident) || ident[31:8] !== 24'h595401 || !(ident[7:0] inside {8'd16, 8'd32})) begin
      fail($sformatf("IDENT read %h", ident));
    end else begin
      $display("reset: %0t IDENT %h", $realtime, ident);
    end
    repeat (20) @(posedge clk);
    phase = IDLE;

    $display("reset: unknown data bits after reset: kick_data %0d, cfg_rdata %0d, scan_out %0d",
             $countbits(kick_data, 'x, 'z), $countbits(cfg_rdata, 'x, 'z), $countbits(scan_out, 'x, 'z));
    if (samples == 0) fail("no output was sampled");
    if (errors == 0) begin
      $display("RESET PASS %0d samples", samples);
    end else begin
      $error("%0d reset checks failed", errors);
      $display("RESET FAIL %0d of %0d samples", errors, samples);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #100us;
    $error("watchdog");
    $display("RESET FAIL watchdog");
    $finish;
  end

endmodule
