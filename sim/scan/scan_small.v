// Small stitched scan netlist

module scan_small (clk, cfg_clk, rst_n, cfg_rst_n, test_clk, test_mode, scan_en, data_in, data_out,
    scan_in, scan_out);
  input clk;
  input cfg_clk;
  input rst_n;
  input cfg_rst_n;
  input test_clk;
  input test_mode;
  input scan_en;
  input [3:0] data_in;
  output data_out;
  input [3:0] scan_in;
  output [3:0] scan_out;

  wire clk_core;
  wire clk_core_n;
  wire clk_gated;
  wire cfg_clk_core;
  wire rst_core_n;
  wire tie_hi;
  wire tie_lo;
  wire n0a_q;
  wire n0b_q;
  wire p0a_q;
  wire p0b_q;
  wire p0c_q;
  wire sync1_q;
  wire sync2_q;
  wire p1a_q;
  wire p1b_q;
  wire p2a_q;
  wire p2b_q;
  wire p2c_q;
  wire lockup_q;
  wire c2a_q;
  wire c2b_q;
  wire c3a_q;
  wire c3b_q;
  wire c3c_q;
  wire c3c_qn;
  wire d0;
  wire d1;
  wire d2;
  wire d3;
  wire d4;

  // clocks and reset bypass
  sg13g2_mux2_2 \u_clkrst.u_clk_mux.u_cell  (.X(clk_core), .A0(clk), .A1(test_clk), .S(test_mode));
  sg13g2_mux2_2 \u_clkrst.u_cfg_clk_mux.u_cell  (.X(cfg_clk_core), .A0(cfg_clk), .A1(test_clk), .S(test_mode));
  sg13g2_inv_1 clk_invert (.Y(clk_core_n), .A(clk_core));
  sg13g2_slgcp_1 \u_gate.u_cell  (.GCLK(clk_gated), .GATE(p1b_q), .CLK(clk_core), .SCE(scan_en));
  sg13g2_mux2_1 reset_bypass (.X(rst_core_n), .A0(sync2_q), .A1(rst_n), .S(test_mode));
  sg13g2_tiehi tie_high (.L_HI(tie_hi));
  sg13g2_tielo tie_low (.L_LO(tie_lo));

  // functional logic
  sg13g2_xor2_1 logic0 (.X(d0), .A(data_in[0]), .B(p0c_q));
  sg13g2_nand2_1 logic1 (.Y(d1), .A(data_in[1]), .B(p2c_q));
  sg13g2_xnor2_1 logic2 (.Y(d2), .A(c2b_q), .B(c3a_q));
  sg13g2_a21oi_1 logic3 (.Y(d3), .A1(p0a_q), .A2(p1a_q), .B1(data_in[2]));
  sg13g2_nor2_1 logic4 (.Y(d4), .A(c3c_qn), .B(data_in[3]));
  sg13g2_buf_1 data_buffer (.X(data_out), .A(p0b_q));

  // chain 0: two falling-edge flops, then rising-edge flops, one behind the gate
  sg13g2_sdfrbpq_1 \n0a$_DFF_N_  (.Q(n0a_q), .CLK(clk_core_n), .D(d0), .RESET_B(rst_core_n), .SCD(scan_in[0]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 \n0b$_DFF_N_  (.Q(n0b_q), .CLK(clk_core_n), .D(n0a_q), .RESET_B(rst_core_n), .SCD(n0a_q), .SCE(scan_en));
  sg13g2_sdfrbpq_1 \p0a$_DFF_PN0_  (.Q(p0a_q), .CLK(clk_core), .D(d1), .RESET_B(rst_core_n), .SCD(n0b_q), .SCE(scan_en));
  sg13g2_sdfrbpq_1 \p0b$_DFF_PN0_  (.Q(p0b_q), .CLK(clk_gated), .D(d3), .RESET_B(rst_core_n), .SCD(p0a_q), .SCE(scan_en));
  sg13g2_sdfrbpq_1 \p0c$_DFF_PN0_  (.Q(p0c_q), .CLK(clk_core), .D(p0b_q), .RESET_B(rst_core_n), .SCD(p0b_q), .SCE(scan_en));
  sg13g2_buf_1 scan_out_buffer_0 (.X(scan_out[0]), .A(p0c_q));

  // chain 1: the reset synchronizer first
  sg13g2_sdfrbpq_1 \u_reset.stage1_q$_DFF_PN0_  (.Q(sync1_q), .CLK(clk_core), .D(tie_hi), .RESET_B(rst_n), .SCD(scan_in[1]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 \u_reset.stage2_q$_DFF_PN0_  (.Q(sync2_q), .CLK(clk_core), .D(sync1_q), .RESET_B(rst_n), .SCD(sync1_q), .SCE(scan_en));
  sg13g2_sdfrbpq_1 \p1a$_DFF_PN0_  (.Q(p1a_q), .CLK(clk_gated), .D(d0), .RESET_B(rst_core_n), .SCD(sync2_q), .SCE(scan_en));
  sg13g2_sdfrbpq_2 \p1b$_DFF_PN0_  (.Q(p1b_q), .CLK(clk_core), .D(d3), .RESET_B(rst_core_n), .SCD(p1a_q), .SCE(scan_en));
  assign scan_out[1] = p1b_q;

  // chain 2: clk side, lockup latch, cfg_clk side
  sg13g2_sdfrbpq_1 \p2a$_DFF_PN0_  (.Q(p2a_q), .CLK(clk_core), .D(d2), .RESET_B(rst_core_n), .SCD(scan_in[2]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 \p2b$_DFF_PN0_  (.Q(p2b_q), .CLK(clk_gated), .D(p2a_q), .RESET_B(rst_core_n), .SCD(p2a_q), .SCE(scan_en));
  sg13g2_sdfrbpq_1 \p2c$_DFF_PN0_  (.Q(p2c_q), .CLK(clk_core), .D(d4), .RESET_B(rst_core_n), .SCD(p2b_q), .SCE(scan_en));
  sg13g2_dllrq_1 scan_lockup_2 (.Q(lockup_q), .D(p2c_q), .GATE_N(clk_core), .RESET_B(tie_hi));
  sg13g2_sdfrbpq_1 \c2a$_DFF_PN0_  (.Q(c2a_q), .CLK(cfg_clk_core), .D(d1), .RESET_B(cfg_rst_n), .SCD(lockup_q), .SCE(scan_en));
  sg13g2_sdfrbpq_1 \c2b$_DFF_PN0_  (.Q(c2b_q), .CLK(cfg_clk_core), .D(c2a_q), .RESET_B(cfg_rst_n), .SCD(c2a_q), .SCE(scan_en));
  assign scan_out[2] = c2b_q;

  // chain 3: cfg_clk side only
  sg13g2_sdfrbpq_1 \c3a$_DFF_PN0_  (.Q(c3a_q), .CLK(cfg_clk_core), .D(d4), .RESET_B(cfg_rst_n), .SCD(scan_in[3]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 \c3b$_DFF_PN0_  (.Q(c3b_q), .CLK(cfg_clk_core), .D(tie_lo), .RESET_B(cfg_rst_n), .SCD(c3a_q), .SCE(scan_en));
  sg13g2_sdfrbp_1 \c3c$_DFF_PN0_  (.Q(c3c_q), .Q_N(c3c_qn), .CLK(cfg_clk_core), .D(d2), .RESET_B(cfg_rst_n), .SCD(c3b_q), .SCE(scan_en));
  assign scan_out[3] = c3c_q;
endmodule
