// Kit cell models

// Integrated clock gate
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch <= GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule

// Two-input multiplexer
module sg13g2_mux2_2 (
  output logic X,
  input  logic A0,
  input  logic A1,
  input  logic S
);

  assign X = S ? A1 : A0;

endmodule

// Latch, transparent low, with clear
module sg13g2_dllrq_1 (
  output logic Q,
  input  logic D,
  input  logic GATE_N,
  input  logic RESET_B
);

  always_latch begin
    if (!RESET_B) begin
      Q <= 1'b0;
    end else if (!GATE_N) begin
      Q <= D;
    end
  end

endmodule
