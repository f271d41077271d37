// IFB corner-case testbench

module ifb_tb_cases;
  timeunit 1ns;
  timeprecision 1ps;

  import ifb_tb_ref::signed14, ifb_tb_ref::gain_address, ifb_tb_ref::ff_address, ifb_tb_ref::cons_address;

  // ports
  logic clk;
  logic cfg_clk;
  logic test_clk;
  logic rst_n;
  logic cfg_rst_n;
  logic test_mode;
  logic scan_en;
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
  logic [15:0] scan_in;
  wire kick_valid;
  wire [11:0] kick_bunch;
  wire [111:0] kick_data;
  wire cfg_ack;
  wire [31:0] cfg_rdata;
  wire [15:0] scan_out;
  wire bist_done;
  wire [19:0] bist_fail;

  ifb dut (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .test_clk(test_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .bist_mode(bist_mode),
    .bist_start(bist_start),
    .tm_train_start(tm_train_start),
    .tm_train_end(tm_train_end),
    .bpm_valid(bpm_valid),
    .bpm_bunch(bpm_bunch),
    .bpm_data(bpm_data),
    .kick_limit(kick_limit),
    .kick_valid(kick_valid),
    .kick_bunch(kick_bunch),
    .kick_data(kick_data),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  // register map
  localparam logic [15:0] IDENT = 16'h8000;
  localparam logic [15:0] STATUS = 16'h8001;
  localparam logic [15:0] CLEAR = 16'h8002;
  localparam logic [15:0] ACCEPTED = 16'h8004;
  localparam logic [15:0] DROPPED = 16'h8005;
  localparam logic [15:0] KICKSETS = 16'h8006;

  // STATUS bits
  localparam int ARMED = 0;
  localparam int TABLE_OWNER = 1;
  localparam int TRAIN_OWNER = 2;
  localparam int BIST_OWNER = 3;
  localparam int REFUSED = 4;
  localparam int BIST_MODE_SEEN = 11;
  localparam int BIST_DONE_SEEN = 12;
  localparam int CAUSE_OUTSIDE = 1;

  // BIST run length and the window accepted around it
  localparam int BIST_CYCLES_MIN = 25400;
  localparam int BIST_CYCLES_MAX = 25800;

  // run settings
  string test_name;
  real clk_period;
  real cfg_period = 20.026;
  real cfg_shift = 0.0;
  realtime watchdog_limit = 5.0e6;
  int lanes = 32;
  int latency = 25;

  // verdict
  int error_count = 0;
  string first_error;
  bit checks_enabled = 0;

  function automatic void report_error(string message);
    error_count++;
    if (first_error == "") first_error = $sformatf("%0.1f ns %s", $realtime, message);
    if (error_count <= 40) $display("ERROR %0.1f ns %s: %s", $realtime, test_name, message);
  endfunction

  function automatic void progress(string message);
    $display("[%0.1f ns] %s: %s", $realtime, test_name, message);
  endfunction

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors, first: %s", error_count, first_error);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    #(watchdog_limit);
    report_error("watchdog: the run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

  // ------------------------------------------------------------------
  // clocks

  longint edge_count = 0;

  initial begin
    clk = 0;
    clk_period = 8.0;
    if ($value$plusargs("period_ns=%f", clk_period)) begin end
    forever #(clk_period / 2.0) clk = ~clk;
  end

  always @(posedge clk) edge_count = edge_count + 1;

  // stretch one low phase by cfg_shift to move cfg_clk against clk
  initial begin
    cfg_clk = 0;
    #(3.3);
    forever begin
      #(cfg_period / 2.0);
      cfg_clk = 1;
      #(cfg_period / 2.0);
      cfg_clk = 0;
      if (cfg_shift != 0.0) begin
        #(cfg_shift);
        cfg_shift = 0.0;
      end
    end
  end

  // wait for the falling edge after clk edge t, so that inputs driven now are sampled at edge t + 1
  task automatic until_edge(longint t);
    realtime target;
    target = clk_period * t;
    if ($realtime > target + 0.01) begin
      report_error($sformatf("bench schedule slipped past edge %0d", t));
      return;
    end
    #(target - $realtime);
  endtask

  task automatic cycles(int count);
    until_edge(edge_count + count);
  endtask

  // ------------------------------------------------------------------
  // checks at the ports

  realtime cfg_rise_time;
  int rises_since_reset = 0;
  int ack_rises = 0;
  realtime ack_rise_time;
  logic [31:0] rdata_held;
  bit rdata_valid = 0;
  int bist_high_edges = 0;
  bit done_allowed = 0;
  int done_rises = 0;
  longint done_rise_edge;

  always @(posedge cfg_clk) begin
    cfg_rise_time = $realtime;
    if (rst_n !== 1'b1) rises_since_reset++;
  end

  always @(negedge rst_n) rises_since_reset = 0;

  always @(cfg_ack) begin
    if (checks_enabled && $realtime != cfg_rise_time) report_error("cfg_ack changed away from a cfg_clk rising edge");
  end

  always @(posedge cfg_ack) begin
    ack_rises++;
    ack_rise_time = $realtime;
    if (checks_enabled && cfg_req !== 1'b1) report_error("cfg_ack rose without a request");
  end

  always @(negedge cfg_clk) begin
    if (checks_enabled) begin
      if (rst_n === 1'b0 && rises_since_reset >= 2 && cfg_ack !== 1'b0)
        report_error("cfg_ack high more than two cfg_clk cycles after rst_n fell");
      if (cfg_ack === 1'b1 && rdata_valid && rst_n === 1'b1 && cfg_rdata !== rdata_held)
        report_error("cfg_rdata changed while cfg_ack was high");
      rdata_valid = cfg_ack === 1'b1 && rst_n === 1'b1;
      rdata_held = cfg_rdata;
    end
  end

  always @(negedge clk) begin
    if (checks_enabled) begin
      if (rst_n === 1'b0 && kick_valid !== 1'b0) report_error("kick_valid high while rst_n is low");
      if (rst_n === 1'b0 && (bist_done !== 1'b0 || bist_fail !== 20'h0))
        report_error("bist_done or bist_fail high while rst_n is low");
      if (bist_mode === 1'b1) bist_high_edges++;
      else bist_high_edges = 0;
      if (bist_high_edges > 4 && kick_valid !== 1'b0) report_error("kick_valid high while bist_mode is high");
      if (bist_fail !== 20'h0) report_error($sformatf("bist_fail reads 0x%05h with fault-free macros", bist_fail));
    end
  end

  always @(posedge bist_done) begin
    done_rises++;
    done_rise_edge = edge_count;
    if (checks_enabled && !done_allowed) report_error("bist_done rose without a complete BIST run");
  end

  // ------------------------------------------------------------------
  // kick sets

  typedef struct {
    longint edge_number;
    int bunch;
    logic [111:0] kicks;
  } kick_t;
  kick_t kick_log [$];

  always @(negedge clk) begin
    kick_t entry;
    if (checks_enabled && kick_valid === 1'b1) begin
      entry.edge_number = edge_count;
      entry.bunch = int'(kick_bunch);
      entry.kicks = kick_data;
      kick_log.push_back(entry);
    end
  end

  function automatic string kicks_text(logic [111:0] kicks);
    string text;
    text = "";
    for (int k = 0; k < 8; k++) begin
      if (k > 0) text = {text, ","};
      text = {text, $sformatf("%0d", signed14(kicks[14 * k +: 14]))};
    end
    return text;
  endfunction

  // take a bunch's kick set from the log and return its edge, or -1 if there is none
  function automatic longint claim_kick(int bunch, longint first, longint last, bit check_data, logic [111:0] kicks,
                                        string what);
    longint found;
    found = -1;
    for (int i = 0; i < kick_log.size(); i++) begin
      if (kick_log[i].bunch == bunch && kick_log[i].edge_number >= first && kick_log[i].edge_number <= last) begin
        found = kick_log[i].edge_number;
        if (check_data && kick_log[i].kicks !== kicks)
          report_error($sformatf("%s: kick set for bunch %0d has kicks %s, expected %s", what, bunch,
                                 kicks_text(kick_log[i].kicks), kicks_text(kicks)));
        kick_log.delete(i);
        break;
      end
    end
    if (found < 0) report_error($sformatf("%s: no kick set for bunch %0d at edges %0d to %0d", what, bunch, first, last));
    return found;
  endfunction

  function automatic void no_other_kicks(string what);
    foreach (kick_log[i])
      report_error($sformatf("%s: unexpected kick set for bunch %0d at edge %0d", what, kick_log[i].bunch,
                             kick_log[i].edge_number));
    kick_log.delete();
  endfunction

  // ------------------------------------------------------------------
  // register-port requester

  // The requester samples cfg_ack at the falling edge of cfg_clk and turns around at once. cfg_req falls at
  // the first rising edge after cfg_ack is seen high, and the next request rises at the first one after
  // cfg_ack is seen low. A request marked reraise is followed by the next one after gap cycles, whatever
  // cfg_ack is then.
  typedef struct {
    bit write;
    logic [15:0] address;
    logic [31:0] data;
    int hold;
    bit reraise;
    int gap;
  } request_t;

  typedef enum {
    PORT_IDLE,
    PORT_WAIT_ACK,
    PORT_HOLD,
    PORT_GAP,
    PORT_WAIT_FALL,
    PORT_WAIT_LOW
  } port_state_t;

  request_t request_queue [$];
  request_t current;
  port_state_t port_state = PORT_IDLE;
  int posted = 0;
  int raised = 0;
  int acknowledged = 0;
  int completed = 0;
  int port_waited;
  int port_left;
  logic [31:0] result_data [int];
  realtime result_raise [int];
  realtime result_ack [int];
  bit result_failed [int];
  bit result_high_at_raise [int];

  function automatic int post(bit write, logic [15:0] address, logic [31:0] data, int hold = 0, bit reraise = 0,
                              int gap = 1);
    request_t request;
    request.write = write;
    request.address = address;
    request.data = data;
    request.hold = hold;
    request.reraise = reraise;
    request.gap = gap;
    request_queue.push_back(request);
    result_failed[posted] = 0;
    posted++;
    return posted - 1;
  endfunction

  function automatic string kind(bit write);
    if (write) return "write";
    return "read";
  endfunction

  function automatic string access_text(request_t request);
    return $sformatf("%s of 0x%04h", kind(request.write), request.address);
  endfunction

  function automatic void raise_next();
    current = request_queue.pop_front();
    cfg_we = current.write;
    cfg_addr = current.address;
    cfg_wdata = current.data;
    cfg_req = 1;
    result_raise[raised] = $realtime;
    result_high_at_raise[raised] = cfg_ack === 1'b1;
    raised++;
    port_waited = 0;
  endfunction

  // lower the request and scramble the fields it held
  function automatic void release_request();
    cfg_req = 0;
    cfg_we = 1'($urandom);
    cfg_addr = 16'($urandom);
    cfg_wdata = $urandom;
    port_waited = 0;
    if (current.reraise) begin
      port_left = current.gap;
      port_state = PORT_GAP;
    end else begin
      port_state = PORT_WAIT_LOW;
    end
  endfunction

  function automatic void port_step();
    case (port_state)
      PORT_WAIT_ACK: begin
        if (cfg_ack === 1'b1) begin
          result_data[acknowledged] = cfg_rdata;
          result_ack[acknowledged] = ack_rise_time;
          acknowledged++;
          if (current.hold > 0) begin
            port_left = current.hold;
            port_state = PORT_HOLD;
          end else begin
            release_request();
          end
        end else if (++port_waited > 400) begin
          report_error($sformatf("no acknowledge for the %s", access_text(current)));
          result_failed[acknowledged] = 1;
          result_data[acknowledged] = 32'hx;
          acknowledged++;
          current.reraise = 0;
          release_request();
        end
      end
      PORT_HOLD: begin
        if (cfg_ack !== 1'b1) report_error($sformatf("cfg_ack fell while the %s was held", access_text(current)));
        if (--port_left == 0) release_request();
      end
      PORT_GAP: begin
        if (--port_left == 0) begin
          completed++;
          if (request_queue.size() == 0) begin
            report_error("bench posted no request to raise again");
            port_state = PORT_IDLE;
          end else begin
            raise_next();
            port_state = cfg_ack === 1'b1 ? PORT_WAIT_FALL : PORT_WAIT_ACK;
          end
        end
      end
      PORT_WAIT_FALL: begin
        if (cfg_ack === 1'b0) begin
          port_waited = 0;
          port_state = PORT_WAIT_ACK;
        end else if (++port_waited > 100) begin
          report_error($sformatf("cfg_ack stays high after the request was raised again for the %s", access_text(current)));
          result_failed[acknowledged] = 1;
          result_data[acknowledged] = 32'hx;
          acknowledged++;
          current.reraise = 0;
          release_request();
        end
      end
      PORT_WAIT_LOW: begin
        if (cfg_ack === 1'b0) begin
          completed++;
          port_state = PORT_IDLE;
        end else if (++port_waited > 400) begin
          report_error($sformatf("cfg_ack stays high after the %s", access_text(current)));
          port_waited = 0;
        end
      end
      default: ;
    endcase
    if (port_state == PORT_IDLE && request_queue.size() != 0 && cfg_ack === 1'b0) begin
      raise_next();
      port_state = PORT_WAIT_ACK;
    end
  endfunction

  always @(negedge cfg_clk) port_step();

  task automatic wait_done(int serial);
    wait (completed > serial);
  endtask

  task automatic port_access(bit write, logic [15:0] address, logic [31:0] data, output logic [31:0] rdata);
    int serial;
    serial = post(write, address, data);
    wait_done(serial);
    rdata = result_data[serial];
  endtask

  task automatic reg_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] rdata;
    port_access(1, address, data, rdata);
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] data);
    port_access(0, address, 32'h0, data);
  endtask

  task automatic expect_read(logic [15:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      report_error($sformatf("%s: read of 0x%04h gave 0x%08h, expected 0x%08h", what, address, data, expected));
  endtask

  // ------------------------------------------------------------------
  // kick tables of bunches 0 and 1
  // Address arrays below are filled element by element, because Verilator dropped the function calls inside an
  // array literal.

  // bunch 0 with kickers 3 and 6 disabled, bunch 1 with all enabled, both on gain set 0
  localparam logic [15:0] CONTROL_0 = 16'h16e0;
  localparam logic [15:0] CONTROL_1 = 16'h1fe0;
  int ff_bunch0 [8] = '{1000, -2000, 3000, -4000, 500, -8192, 8191, 77};
  int ff_bunch1 [8] = '{-1234, 2345, -3456, 4567, 8190, -8191, 12, -1};

  function automatic logic [15:0] ff_field(int value, logic [15:0] control, int memory);
    logic [15:0] field;
    field[13:0] = 14'(value);
    field[15:14] = control[2 * memory +: 2];
    return field;
  endfunction

  function automatic logic [111:0] bunch0_kicks();
    logic [111:0] kicks;
    for (int k = 0; k < 8; k++) kicks[14 * k +: 14] = CONTROL_0[5 + k] ? 14'(ff_bunch0[k]) : 14'h0;
    return kicks;
  endfunction

  function automatic logic [111:0] bunch1_kicks();
    logic [111:0] kicks;
    for (int k = 0; k < 8; k++) kicks[14 * k +: 14] = 14'(ff_bunch1[k]);
    return kicks;
  endfunction

  // load zero gains, so that the kicks of bunch 1 are its feedforward values
  task automatic load_train_tables();
    for (int row = 0; row < 16; row++)
      for (int memory = 0; memory < 8; memory++)
        for (int half = 0; half < 2; half++)
          void'(post(1, gain_address(memory, row, half), 32'h0));
    for (int memory = 0; memory < 8; memory++) begin
      void'(post(1, ff_address(memory, 0, 0),
                 {ff_field(ff_bunch1[memory], CONTROL_1, memory), ff_field(ff_bunch0[memory], CONTROL_0, memory)}));
      void'(post(1, ff_address(memory, 0, 1), 32'h0));
    end
    wait_done(posted - 1);
  endtask

  // ------------------------------------------------------------------
  // BPM and marker stimulus

  function automatic logic [255:0] random_beat();
    logic [255:0] beat;
    for (int i = 0; i < 8; i++) beat[32 * i +: 32] = $urandom;
    return beat;
  endfunction

  // a bunch whose beat 1 is sampled at edge0
  task automatic send_bunch(int index, longint edge0);
    until_edge(edge0 - 2);
    bpm_valid = 1;
    bpm_bunch = 12'(index);
    bpm_data = random_beat();
    until_edge(edge0 - 1);
    bpm_data = random_beat();
    until_edge(edge0);
    bpm_valid = 0;
  endtask

  task automatic send_beat(int index, longint t);
    until_edge(t - 1);
    bpm_valid = 1;
    bpm_bunch = 12'(index);
    bpm_data = random_beat();
    until_edge(t);
    bpm_valid = 0;
  endtask

  // markers first seen high at edge t
  task automatic start_marker(longint t);
    until_edge(t - 1);
    tm_train_start = 1;
    until_edge(t + 1);
    tm_train_start = 0;
  endtask

  task automatic end_marker(longint t);
    until_edge(t - 1);
    tm_train_end = 1;
    until_edge(t + 1);
    tm_train_end = 0;
  endtask

  // ------------------------------------------------------------------
  // common steps

  task automatic power_on();
    logic [31:0] data;
    #(10.0 * cfg_period + 3.3);
    rst_n = 1;
    #(7.1);
    cfg_rst_n = 1;
    #(4.0 * cfg_period);
    checks_enabled = 1;
    reg_read(IDENT, data);
    lanes = int'(data[7:0]);
    if (data[31:8] !== 24'h595401 || (lanes != 32 && lanes != 16)) report_error($sformatf("IDENT reads 0x%08h", data));
    latency = lanes == 16 ? 35 : 25;
    progress($sformatf("IDENT 0x%08h, %0d lanes, kicks %0d cycles after beat 1", data, lanes, latency));
    expect_read(STATUS, 32'h2, "STATUS after reset");
  endtask

  task automatic pulse_reset(string why);
    progress($sformatf("rst_n pulse to recover: %s", why));
    rst_n = 0;
    #(8.0 * cfg_period);
    rst_n = 1;
    #(4.0 * cfg_period);
  endtask

  // poll STATUS until the given bit reads 1
  task automatic wait_status(int bit_index, int reads, string what, output bit found, output logic [31:0] data);
    found = 0;
    for (int i = 0; i < reads; i++) begin
      reg_read(STATUS, data);
      if (data[bit_index] === 1'b1) begin
        found = 1;
        return;
      end
    end
    report_error($sformatf("%s: STATUS bit %0d not set after %0d reads (last 0x%08h)", what, bit_index, reads, data));
  endtask

  function automatic void check_owner(logic [31:0] data, string what);
    if (data[ARMED] !== 1'b0 || data[TABLE_OWNER] !== 1'b1 || data[TRAIN_OWNER] !== 1'b0 || data[BIST_OWNER] !== 1'b0)
      report_error($sformatf("%s: STATUS 0x%08h, the table path does not own the macros or a train is armed", what, data));
  endfunction

  // write halves and read them back
  task automatic check_halves(logic [15:0] addresses [], string what);
    logic [31:0] values [];
    logic [31:0] data;
    values = new[addresses.size()];
    foreach (addresses[i]) begin
      values[i] = $urandom;
      void'(post(1, addresses[i], values[i]));
    end
    foreach (addresses[i]) begin
      reg_read(addresses[i], data);
      if (data !== values[i])
        report_error($sformatf("%s: table half 0x%04h reads 0x%08h after a write of 0x%08h", what, addresses[i], data,
                               values[i]));
    end
  endtask

  // a train with bunch 0 accepted, which needs the tables of load_train_tables
  task automatic checked_train(string what);
    logic [31:0] accepted_before;
    logic [31:0] data;
    longint marker_edge;
    longint edge0;
    longint end_edge;
    no_other_kicks({what, ", before the train"});
    reg_read(ACCEPTED, accepted_before);
    marker_edge = edge_count + 4;
    start_marker(marker_edge);
    edge0 = marker_edge + 66;
    send_bunch(0, edge0);
    until_edge(edge0 + latency + 3);
    void'(claim_kick(0, marker_edge + 5, marker_edge + 5, 1, bunch0_kicks(), {what, ", start marker"}));
    void'(claim_kick(1, edge0 + latency, edge0 + latency, 1, bunch1_kicks(), {what, ", bunch 0"}));
    no_other_kicks(what);
    end_edge = edge_count + 2;
    end_marker(end_edge);
    until_edge(end_edge + 70);
    reg_read(STATUS, data);
    check_owner(data, {what, ", 70 cycles after the end marker"});
    reg_read(ACCEPTED, data);
    if (data !== accepted_before + 1)
      report_error($sformatf("%s: ACCEPTED went from %0d to %0d over a train with one bunch", what, accepted_before, data));
  endtask

  // ------------------------------------------------------------------
  // regport_turnaround

  localparam logic [15:0] HALF_A = 16'h0259;  // gain memory 0, row 300, upper half
  localparam logic [15:0] HALF_B = 16'h4590;  // constrained memory 2, word 200, lower half
  localparam logic [31:0] VALUE_A = 32'ha5c31e07;
  localparam logic [31:0] VALUE_B = 32'h3c5a9612;

  // hold a request past its acknowledge while a train takes the macros, which must set no refused bit
  task automatic held_request(bit write, string what);
    int serial;
    logic [31:0] data;
    longint marker_edge;
    reg_write(CLEAR, 32'h110);
    serial = post(write, HALF_A, VALUE_A, 30);
    wait (acknowledged > serial);
    if (!write && result_data[serial] !== VALUE_A)
      report_error($sformatf("%s: read gave 0x%08h, expected 0x%08h", what, result_data[serial], VALUE_A));
    marker_edge = edge_count + 3;
    start_marker(marker_edge);
    wait_done(serial);
    if (ack_rises != acknowledged)
      report_error($sformatf("%s: %0d acknowledges for %0d accesses", what, ack_rises, acknowledged));
    reg_read(STATUS, data);
    if (data[ARMED] !== 1'b1 || data[REFUSED] !== 1'b0)
      report_error($sformatf("%s: STATUS 0x%08h in the train, the held request started a new access", what, data));
    end_marker(edge_count + 2);
    cycles(72);
    reg_read(STATUS, data);
    check_owner(data, what);
    expect_read(HALF_A, VALUE_A, what);
    void'(claim_kick(0, marker_edge + 5, marker_edge + 9, 0, 0, what));
    no_other_kicks(what);
  endtask

  task automatic test_regport_turnaround();
    logic [15:0] address_a [4];
    logic [15:0] address_b [4];
    logic [31:0] value_a [4];
    logic [31:0] value_b [4];
    logic [31:0] ident;
    int pair;
    int ticket_a;
    int ticket_b;
    int ticket_c;
    real offset;
    realtime fall;
    realtime rise;
    realtime bound;
    int hits;
    int hits_literal;
    int resets;
    int acked_in_reset;

    power_on();
    reg_read(IDENT, ident);
    reg_write(HALF_A, VALUE_A);
    reg_write(HALF_B, VALUE_B);
    expect_read(HALF_A, VALUE_A, "table half A");
    expect_read(HALF_B, VALUE_B, "table half B");

    progress("requests held past the acknowledge");
    held_request(1, "write held past its acknowledge");
    held_request(0, "read held past its acknowledge");

    // set up read pairs with known values
    address_a[0] = DROPPED;
    address_b[0] = ACCEPTED;
    value_a[0] = 32'h1;
    value_b[0] = 32'h0;
    address_a[1] = HALF_A;
    address_b[1] = HALF_B;
    value_a[1] = VALUE_A;
    value_b[1] = VALUE_B;
    address_a[2] = IDENT;
    address_b[2] = HALF_A;
    value_a[2] = ident;
    value_b[2] = VALUE_A;
    address_a[3] = HALF_B;
    address_b[3] = IDENT;
    value_a[3] = VALUE_B;
    value_b[3] = ident;

    hits = 0;
    hits_literal = 0;
    resets = 0;
    acked_in_reset = 0;
    for (int pass = 0; pass < 3; pass++) begin
      progress($sformatf("rst_n swept across a read and its acknowledge window, pass %0d", pass));
      cfg_shift = 2.9 * pass;
      for (int step = 0; step < 84; step++) begin
        pair = (step + pass) % 4;
        offset = 3.1 * step;
        wait_done(posted - 1);

        // make DROPPED differ from the value after reset
        if (pair == 0) begin
          send_beat(5, edge_count + 2);
          cycles(4);
        end

        ticket_a = post(0, address_a[pair], 32'h0);
        ticket_b = post(0, address_b[pair], 32'h0);
        wait (raised > ticket_a);
        #(offset);
        rst_n = 0;
        fall = $realtime;
        #(320.0);
        rst_n = 1;
        rise = $realtime;
        resets++;

        // wait for the pending reads, bounded from the release of rst_n
        bound = rise + 40.0 * cfg_period;
        while (completed <= ticket_b && $realtime < bound) @(negedge cfg_clk);
        if (completed <= ticket_b)
          report_error($sformatf({"rst_n %0.1f ns after the read of 0x%04h was raised: read of 0x%04h not acknowledged ",
                                  "within 40 cfg_clk cycles of rst_n rising"}, offset, address_a[pair], address_b[pair]));
        wait_done(ticket_b);

        if (pair == 0 && result_ack[ticket_a] > fall) begin
          if (result_data[ticket_a] !== 32'h1 && result_data[ticket_a] !== 32'h0)
            report_error($sformatf("rst_n %0.1f ns after the read of DROPPED was raised: read gave 0x%08h", offset,
                                   result_data[ticket_a]));
        end else if (result_data[ticket_a] !== value_a[pair]) begin
          report_error($sformatf("rst_n %0.1f ns after the read of 0x%04h was raised: read gave 0x%08h, expected 0x%08h",
                                 offset, address_a[pair], result_data[ticket_a], value_a[pair]));
        end
        if (result_data[ticket_b] !== value_b[pair])
          report_error($sformatf({"rst_n %0.1f ns after the read of 0x%04h was raised: the next read, of 0x%04h, gave 0x%08h, ",
                                  "expected 0x%08h"}, offset, address_a[pair], address_b[pair], result_data[ticket_b],
                                 value_b[pair]));

        // count acknowledges after rst_n fell that were followed by a request inside the reset
        if (result_ack[ticket_a] > fall) acked_in_reset++;
        if (result_ack[ticket_a] > fall && result_raise[ticket_b] > fall && result_raise[ticket_b] < rise) begin
          hits++;
          if (pair == 0) hits_literal++;
        end

        // check that the port still answers
        ticket_c = post(0, IDENT, 32'h0);
        bound = $realtime + 40.0 * cfg_period;
        while (completed <= ticket_c && $realtime < bound) @(negedge cfg_clk);
        if (completed <= ticket_c) report_error("read of IDENT after the reset not acknowledged within 40 cfg_clk cycles");
        wait_done(ticket_c);
        if (result_data[ticket_c] !== ident)
          report_error($sformatf("read of IDENT after rst_n %0.1f ns into a read gave 0x%08h", offset, result_data[ticket_c]));
      end
    end
    progress($sformatf("%0d resets, %0d acknowledges after rst_n fell, %0d turned around inside the reset (%0d on %s)",
                       resets, acked_in_reset, hits, hits_literal, "DROPPED then ACCEPTED"));
    if (hits_literal == 0)
      report_error({"coverage: no acknowledge after rst_n fell was followed by a request raised while rst_n was low ",
                    "(DROPPED then ACCEPTED)"});
    expect_read(STATUS, 32'h2, "STATUS after the sweep");
  endtask

  // ------------------------------------------------------------------
  // regport_reraise

  task automatic test_regport_reraise();
    logic [15:0] halves [8];
    logic [31:0] image [8];
    logic [31:0] data;
    int first;
    int second;
    bit first_write;
    bit second_write;
    logic [31:0] first_value;
    logic [31:0] second_value;
    int ticket_first;
    int ticket_second;
    int pairs;
    int high_at_raise [3];
    string what;

    power_on();
    halves[0] = gain_address(0, 100, 0);
    halves[1] = gain_address(5, 101, 1);
    halves[2] = ff_address(1, 120, 0);
    halves[3] = ff_address(6, 121, 1);
    halves[4] = cons_address(0, 60, 0);
    halves[5] = cons_address(3, 61, 1);
    halves[6] = gain_address(7, 511, 0);
    halves[7] = ff_address(7, 511, 1);
    foreach (halves[i]) begin
      image[i] = $urandom;
      void'(post(1, halves[i], image[i]));
    end
    foreach (halves[i]) expect_read(halves[i], image[i], "table half before the run");

    high_at_raise = '{0, 0, 0};
    pairs = 0;
    for (int gap = 1; gap <= 2; gap++) begin
      for (int round = 0; round < 16; round++) begin
        first_write = round[1];
        second_write = round[0];
        first = (3 * round + gap) % 8;
        second = (first + 1 + round % 7) % 8;
        first_value = first_write ? $urandom : 32'h0;
        second_value = second_write ? $urandom : 32'h0;
        what = $sformatf("%s of 0x%04h acknowledged at edge E, request raised again for edge E+%0d for a %s of 0x%04h",
                         kind(first_write), halves[first], gap + 1, kind(second_write), halves[second]);
        if (round % 4 == 0) progress(what);
        if (round == 8) cfg_shift = 7.3;

        ticket_first = post(first_write, halves[first], first_value, 0, 1, gap);
        ticket_second = post(second_write, halves[second], second_value);
        wait_done(ticket_second);
        pairs++;
        if (result_high_at_raise[ticket_second]) high_at_raise[gap]++;
        if (ack_rises != acknowledged)
          report_error($sformatf("%s: %0d acknowledges for %0d accesses", what, ack_rises, acknowledged));
        if (!first_write && result_data[ticket_first] !== image[first])
          report_error($sformatf("%s: first read gave 0x%08h, expected 0x%08h", what, result_data[ticket_first], image[first]));
        if (first_write) image[first] = first_value;
        if (!result_failed[ticket_second] && !second_write && result_data[ticket_second] !== image[second])
          report_error($sformatf("%s: second read gave 0x%08h, expected 0x%08h", what, result_data[ticket_second],
                                 image[second]));
        if (second_write) image[second] = second_value;

        // read both halves back
        expect_read(halves[first], image[first], {what, ", first half read back"});
        expect_read(halves[second], image[second], {what, ", second half read back"});
      end
    end

    foreach (halves[i]) expect_read(halves[i], image[i], "table half after the run");
    progress($sformatf("%0d pairs, request raised again while cfg_ack was high: %0d for edge E+2, %0d for edge E+3", pairs,
                       high_at_raise[1], high_at_raise[2]));
    reg_read(STATUS, data);
    if (data !== 32'h2) report_error($sformatf("STATUS 0x%08h after the run", data));
  endtask

  // ------------------------------------------------------------------
  // bist_abort

  task automatic bist_mode_to(bit value);
    cycles(1);
    bist_mode = value;
  endtask

  task automatic test_bist_abort();
    int abort_points [9] = '{25000, 12000, 5200, 1000, 40, 7, 3, 2, 1};
    logic [31:0] data;
    bit found;
    longint start_edge;
    longint fall_edge;
    int reads;
    int point;
    logic [15:0] addresses [];
    string what;
    int aborts_done;

    power_on();
    load_train_tables();
    checked_train("train before any BIST run");

    aborts_done = 0;
    foreach (abort_points[i]) begin
      point = abort_points[i];
      what = $sformatf("bist_mode falling at cycle %0d of the BIST run", point);
      progress(what);

      // hand the macros to the BIST and start a run
      bist_mode_to(1);
      wait_status(BIST_OWNER, 20, {what, ", BIST taking the macros"}, found, data);
      if (!found) begin
        bist_mode_to(0);
        pulse_reset("BIST did not take the macros");
        continue;
      end
      if (data[BIST_MODE_SEEN] !== 1'b1) report_error($sformatf("%s: STATUS 0x%08h without bist_mode", what, data));
      // keep bist_mode high longer than the rest of the 25,000-cycle run, so that a resumed run would show
      cycles(700);
      if (bist_done !== 1'b0) report_error($sformatf("%s: bist_done high before the start", what));
      start_edge = edge_count + 2;
      until_edge(start_edge - 1);
      bist_start = 1;
      if (point == 1) begin
        until_edge(start_edge);
        bist_mode = 0;
        until_edge(start_edge + 1);
        bist_start = 0;
      end else begin
        until_edge(start_edge + 1);
        bist_start = 0;
        until_edge(start_edge + point - 1);
        bist_mode = 0;
      end
      fall_edge = start_edge + point;

      // expect the table path to own the macros 40 cycles after the fall
      until_edge(fall_edge + 40);
      reg_read(STATUS, data);
      if (data[TABLE_OWNER] !== 1'b1 || data[BIST_OWNER] !== 1'b0 || data[BIST_MODE_SEEN] !== 1'b0
          || data[BIST_DONE_SEEN] !== 1'b0 || data[ARMED] !== 1'b0) begin
        report_error($sformatf("%s: STATUS 0x%08h 40 cycles after bist_mode fell, the table path does not own the macros",
                               what, data));
        reads = 0;
        while (data[TABLE_OWNER] !== 1'b1 && reads < 30) begin
          reg_read(STATUS, data);
          reads++;
        end
        if (data[TABLE_OWNER] === 1'b1) begin
          progress($sformatf("table path owns the macros %0d cycles after bist_mode fell", edge_count - fall_edge));
        end else begin
          pulse_reset("the table path never got the macros back");
          continue;
        end
      end
      aborts_done++;

      // write and read tables of all three kinds
      addresses = new[6];
      addresses[0] = gain_address(i % 8, 200 + i, i % 2);
      addresses[1] = gain_address(7 - i % 8, 20 + i, 1 - i % 2);
      addresses[2] = ff_address(i % 8, 300 + i, 0);
      addresses[3] = ff_address((i + 3) % 8, 301 + i, 1);
      addresses[4] = cons_address(i % 4, 100 + i, 1);
      addresses[5] = cons_address((i + 1) % 4, 150 + i, 0);
      check_halves(addresses, what);
      load_train_tables();
      reg_read(STATUS, data);
      if (data[REFUSED] !== 1'b0) report_error($sformatf("%s: STATUS 0x%08h, table accesses refused", what, data));
      checked_train({what, ", train"});
      if (bist_done !== 1'b0) report_error($sformatf("%s: bist_done high after the abort", what));
    end

    // run a full BIST
    progress("full BIST run after the aborts");
    bist_mode_to(1);
    wait_status(BIST_OWNER, 20, "full run, BIST taking the macros", found, data);
    cycles(1000);
    done_allowed = 1;
    done_rises = 0;
    start_edge = edge_count + 2;
    until_edge(start_edge - 1);
    bist_start = 1;
    until_edge(start_edge + 3);
    bist_start = 0;
    while (done_rises == 0 && edge_count < start_edge + BIST_CYCLES_MAX + 500) cycles(100);
    if (done_rises == 0) begin
      report_error("full run: bist_done did not rise");
    end else begin
      progress($sformatf("bist_done rose %0d cycles after bist_start", done_rise_edge - start_edge));
      if (done_rise_edge - start_edge < BIST_CYCLES_MIN || done_rise_edge - start_edge > BIST_CYCLES_MAX)
        report_error($sformatf("full run: bist_done rose %0d cycles after bist_start", done_rise_edge - start_edge));
    end
    cycles(20);
    if (bist_done !== 1'b1 || bist_fail !== 20'h0)
      report_error($sformatf("full run: bist_done %b, bist_fail 0x%05h", bist_done, bist_fail));
    reg_read(STATUS, data);
    if (data[BIST_DONE_SEEN] !== 1'b1) report_error($sformatf("full run: STATUS 0x%08h without bist_done", data));
    bist_mode_to(0);
    cycles(40);
    reg_read(STATUS, data);
    check_owner(data, "after the full run");

    // read the checkerboard background
    expect_read(gain_address(0, 2, 0), 32'h55555555, "gain word 2 after the full run");
    expect_read(gain_address(0, 3, 1), 32'haaaaaaaa, "gain word 3 after the full run");
    expect_read(ff_address(5, 510, 1), 32'h55555555, "feedforward word 510 after the full run");
    expect_read(cons_address(3, 255, 0), 32'haaaaaaaa, "constrained word 255 after the full run");
    progress($sformatf("%0d of %0d aborted runs gave the macros back", aborts_done, $size(abort_points)));
  endtask

  // ------------------------------------------------------------------
  // end_delayed_start

  task automatic test_end_delayed_start();
    logic [15:0] scratch [3];
    logic [31:0] scratch_value [3];
    logic [31:0] data;
    logic [31:0] expected_dropped;
    logic [31:0] expected_accepted;
    int hits [5][5];
    int delay_counts [5];
    int serial;
    int status_ticket;
    int which;
    bit write;
    logic [31:0] value;
    longint raise_edge;
    longint marker_edge;
    longint edge0;
    longint kick_edge;
    int delay;
    int k;
    int offset;
    int trials;
    int unknown;
    bit refused;
    bit performed;
    bit covered;
    string what;
    logic [15:0] addresses [];

    power_on();
    load_train_tables();
    scratch[0] = gain_address(3, 400, 0);
    scratch[1] = ff_address(6, 100, 1);
    scratch[2] = cons_address(1, 90, 0);
    foreach (scratch[i]) begin
      scratch_value[i] = $urandom;
      reg_write(scratch[i], scratch_value[i]);
    end
    checked_train("train before the sweep");
    reg_read(DROPPED, expected_dropped);
    reg_read(ACCEPTED, expected_accepted);

    foreach (hits[i, j]) hits[i][j] = 0;
    delay_counts = '{0, 0, 0, 0, 0};
    trials = 0;
    unknown = 0;
    covered = 0;
    while (!covered && trials < 120) begin
      which = trials % 3;
      offset = 7 + trials % 5;
      write = (trials / 5) % 2 == 0;
      k = 1 + (trials / 10) % 4;
      if (trials % 40 == 39) cfg_shift = 3.7;
      value = write ? $urandom : scratch_value[which];
      reg_write(CLEAR, 32'h110);

      // place the markers from the edge before the request rose
      serial = post(write, scratch[which], value);
      wait (raised > serial);
      raise_edge = edge_count;
      marker_edge = raise_edge + offset;
      for (longint t = marker_edge - 1; t <= marker_edge + k + 1; t++) begin
        until_edge(t);
        if (t == marker_edge - 1) tm_train_start = 1;
        if (t == marker_edge + 1) tm_train_start = 0;
        if (t == marker_edge + k - 1) tm_train_end = 1;
        if (t == marker_edge + k + 1) tm_train_end = 0;
      end
      edge0 = marker_edge + 64;
      send_bunch(0, edge0);
      until_edge(marker_edge + 76);
      status_ticket = post(0, STATUS, 32'h0);
      until_edge(edge0 + latency + 6);
      wait_done(status_ticket);
      data = result_data[status_ticket];

      // measure the start delay from bunch 0's kick set
      kick_edge = claim_kick(0, marker_edge + 5, marker_edge + 9, 1, bunch0_kicks(), "delayed start");
      delay = kick_edge < 0 ? -1 : int'(kick_edge - marker_edge - 5);
      what = $sformatf("%s of 0x%04h raised %0d cycles before the start marker, end marker %0d later, start delayed %0d",
                       kind(write), scratch[which], offset, k, delay);
      if (trials % 5 == 0) progress(what);
      no_other_kicks({what, ", bunch 0 at 64 cycles"});

      if (data[ARMED] !== 1'b0 || data[TABLE_OWNER] !== 1'b1 || data[TRAIN_OWNER] !== 1'b0)
        report_error($sformatf("%s: STATUS 0x%08h 76 cycles after the start marker, a train is left armed", what, data));
      if (data[10:8] !== 3'(CAUSE_OUTSIDE))
        report_error($sformatf("%s: STATUS 0x%08h, bunch 0 not dropped as outside a train", what, data));
      refused = data[REFUSED] === 1'b1;

      // check the access that met the start marker
      if (write) begin
        reg_read(scratch[which], data);
        performed = data === value;
        if (performed) scratch_value[which] = value;
        else if (data !== scratch_value[which])
          report_error($sformatf("%s: half reads 0x%08h, neither old nor new", what, data));
      end else begin
        performed = result_data[serial] === value;
        if (!performed && result_data[serial] !== 32'h0)
          report_error($sformatf("%s: read gave 0x%08h, expected 0x%08h or 0 if refused", what, result_data[serial], value));
      end
      if (performed == refused)
        report_error($sformatf("%s: access performed %b but refused bit %b", what, performed, refused));
      if (delay > 0 && !performed)
        report_error($sformatf("%s: the start waited for an access that was refused", what));

      // check the counters
      expected_dropped++;
      expect_read(DROPPED, expected_dropped, {what, ", DROPPED"});
      expect_read(ACCEPTED, expected_accepted, {what, ", ACCEPTED"});
      reg_read(DROPPED, expected_dropped);
      reg_read(ACCEPTED, expected_accepted);

      // load tables and run the next train
      reg_write(CLEAR, 32'h110);
      addresses = new[3];
      addresses[0] = gain_address(2, 300 + trials % 200, trials % 2);
      addresses[1] = ff_address(4, 200 + trials % 200, 1 - trials % 2);
      addresses[2] = cons_address(2, 100 + trials % 100, trials % 2);
      check_halves(addresses, {what, ", table loads after"});
      reg_read(STATUS, data);
      if (data[REFUSED] !== 1'b0) report_error($sformatf("%s: STATUS 0x%08h, table loads refused after the train", what, data));
      checked_train({what, ", next train"});
      expected_accepted++;

      if (delay >= 0 && delay <= 4) begin
        hits[delay][k]++;
        delay_counts[delay]++;
      end else begin
        unknown++;
      end
      trials++;
      covered = trials >= 40;
      for (int d = 1; d <= 3; d++)
        for (int j = 1; j <= d; j++)
          if (hits[d][j] == 0) covered = 0;
    end

    progress($sformatf("%0d trials, start delays 0 to 4: %0d %0d %0d %0d %0d, %0d without a kick set for bunch 0", trials,
                       delay_counts[0], delay_counts[1], delay_counts[2], delay_counts[3], delay_counts[4], unknown));
    for (int d = 1; d <= 4; d++)
      progress($sformatf("delay %0d: end marker 1 to 4 cycles after the start marker %0d %0d %0d %0d times", d, hits[d][1],
                         hits[d][2], hits[d][3], hits[d][4]));
    for (int d = 1; d <= 3; d++)
      for (int j = 1; j <= d; j++)
        if (hits[d][j] == 0)
          report_error($sformatf("coverage: no start delayed by %0d cycles with the end marker %0d later", d, j));
  endtask

  // ------------------------------------------------------------------
  // run selection

  initial begin
    rst_n = 0;
    cfg_rst_n = 0;
    test_clk = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;
    bist_mode = 0;
    bist_start = 0;
    tm_train_start = 0;
    tm_train_end = 0;
    bpm_valid = 0;
    bpm_bunch = 0;
    bpm_data = 0;
    kick_limit = 0;
    cfg_req = 0;
    cfg_we = 0;
    cfg_addr = 0;
    cfg_wdata = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    progress("start");
    case (test_name)
      "regport_turnaround": test_regport_turnaround();
      "regport_reraise": test_regport_reraise();
      "bist_abort": test_bist_abort();
      "end_delayed_start": test_end_delayed_start();
      default: report_error($sformatf("unknown test '%s'", test_name));
    endcase
    no_other_kicks("end of run");
    progress($sformatf("%0d register accesses, %0d clk cycles", completed, edge_count));
    finish_run();
  end

endmodule
