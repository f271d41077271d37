// BPM capture

module ifb_bpm (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              bpm_valid,
  input  logic [11:0]       bpm_bunch,
  input  logic [255:0]      bpm_data,

  output logic              beat_valid,
  output logic [11:0]       beat_bunch,
  output logic [31:0][15:0] measurement
);

  logic         valid_q;
  logic [11:0]  bunch_q;
  logic [255:0] data_q;
  logic [255:0] first_q;

  // port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= bpm_valid;
    end
  end

  always_ff @(posedge clk) begin
    bunch_q <= bpm_bunch;
    data_q <= bpm_data;
  end

  // keep the previous beat, which is the x plane when a pair completes
  always_ff @(posedge clk) begin
    if (valid_q) begin
      first_q <= data_q;
    end
  end

  assign beat_valid = valid_q;
  assign beat_bunch = bunch_q;
  assign measurement = {data_q, first_q};

endmodule
