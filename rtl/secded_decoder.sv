// SEC-DED check and correction of one 72-bit beat, two cycles
module secded_decoder (
  input  logic        clk,
  input  logic [71:0] code_word,
  output logic [63:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  import icefall_pkg::*;

  logic [7:0]  syndrome;
  logic [63:0] received_data;
  logic [63:0] flip;
  logic        data_error;
  logic        check_error;

  // syndrome
  always_ff @(posedge clk) begin
    syndrome <= secded_syndrome(code_word);
    received_data <= code_word[63:0];
  end

  // correction
  always_comb begin
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      flip[bit_index] = syndrome == SECDED_COLUMN[bit_index];
    end
  end

  assign data_error = |flip;
  assign check_error = syndrome != 8'd0 && (syndrome & (syndrome - 8'd1)) == 8'd0;

  always_ff @(posedge clk) begin
    data <= received_data ^ flip;
    corrected <= data_error || check_error;
    uncorrectable <= syndrome != 8'd0 && !data_error && !check_error;
  end

endmodule
