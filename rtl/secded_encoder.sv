// Hsiao (72,64) code word of one beat
module secded_encoder
  import icefall_pkg::*;
(
  input  logic [63:0] data,
  output logic [71:0] code_word
);

  assign code_word = {secded_check(data), data};

endmodule
