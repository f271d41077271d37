// BIST abandon probe

module bist_abandon_tb;
  timeunit 1ns;
  timeprecision 1ps;

  logic clk=0, rst_n=0, owner=1, msync=1, start=0;
  logic done; logic [19:0] fail, en, men, wen, ren; logic [8:0] addr; logic [1:0] pat; logic clr, busy;
  ifb_bist u(.clk(clk), .rst_core_n(rst_n), .bist_owner(owner), .bist_mode_sync(msync), .bist_start(start),
    .bist_done(done), .bist_fail_out(fail), .bist_enable(en), .bist_men(men), .bist_wen(wen), .bist_ren(ren),
    .bist_address(addr), .bist_pattern(pat), .bist_clear(clr), .bist_fail_in(20'd0), .bist_busy(busy));
  always #4 clk = ~clk;
  int worst = 0;
  // Start a run, lower the synchronized bist_mode after each number of cycles, and count the edges to idle
  initial begin
    static int points[$] = '{1,2,3,4,5,6,7,8,9,10,100,1025,1026,1027,1028,1029,1030,12000,12001,12002,12003, 25590,25595,25600,25605,25610,25612,25613,25614,25615,25616,25617,25618};
    repeat (3) @(posedge clk); rst_n = 1;
    foreach (points[i]) begin
      int n, last_men, last_en;
      msync = 1; @(posedge clk); start = 1; @(posedge clk); start = 0;
      repeat (points[i]) @(posedge clk);
      #1 msync = 0;
      // n counts the edges from the change, so the first edge that samples msync low is n = 1
      n = 0; last_men = -1; last_en = -1;
      while (busy) begin @(posedge clk); #1 n++; if (men != 0) last_men = n; if (en != 0) last_en = n; end
      if (n - 1 > worst) worst = n - 1;
      $display("abort after %0d cycles: idle %0d cycles after the first edge that samples it low, memory enables last high after edge %0d, A_BIST_EN after edge %0d, done %0d",
        points[i], n - 1, last_men, last_en, done);
      repeat (5) @(posedge clk);
    end
    $display("FIGURE idle_cycles_worst %0d", worst);
    $display("PROBE DONE");
    $finish;
  end
endmodule
