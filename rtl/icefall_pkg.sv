// Shared constants, descriptor encoding and the SEC-DED code
package icefall_pkg;

  // lowest read latency in CK that the result path meets
  localparam int RL_MIN = 24;

  // descriptor {kind, target, index}, phy_clk to core
  localparam int DESCRIPTOR_WIDTH = 12;

  localparam logic [1:0] DESCRIPTOR_KIND_WRITE = 2'd0;
  localparam logic [1:0] DESCRIPTOR_KIND_READ = 2'd1;
  localparam logic [1:0] DESCRIPTOR_KIND_REF = 2'd2;
  localparam logic [1:0] DESCRIPTOR_KIND_PAIR = 2'd3;

  localparam logic [2:0] DESCRIPTOR_TARGET_NONE = 3'd0;
  localparam logic [2:0] DESCRIPTOR_TARGET_CONFIG = 3'd1;
  localparam logic [2:0] DESCRIPTOR_TARGET_INSTRUCTION = 3'd2;
  localparam logic [2:0] DESCRIPTOR_TARGET_OPERAND = 3'd3;
  localparam logic [2:0] DESCRIPTOR_TARGET_RESULT = 3'd4;
  localparam logic [2:0] DESCRIPTOR_TARGET_STREAM = 3'd5;
  localparam logic [2:0] DESCRIPTOR_TARGET_STATUS = 3'd6;

  // Hsiao (72,64) columns of data bits 0..63. Bits 0..55 take the 56 values
  // of weight 3 in increasing order, bits 56..63 the first eight of weight 5.
  // Check bit j has the column (1 << j).
  localparam logic [7:0] SECDED_COLUMN [64] = '{
    8'h07, 8'h0B, 8'h0D, 8'h0E, 8'h13, 8'h15, 8'h16, 8'h19,
    8'h1A, 8'h1C, 8'h23, 8'h25, 8'h26, 8'h29, 8'h2A, 8'h2C,
    8'h31, 8'h32, 8'h34, 8'h38, 8'h43, 8'h45, 8'h46, 8'h49,
    8'h4A, 8'h4C, 8'h51, 8'h52, 8'h54, 8'h58, 8'h61, 8'h62,
    8'h64, 8'h68, 8'h70, 8'h83, 8'h85, 8'h86, 8'h89, 8'h8A,
    8'h8C, 8'h91, 8'h92, 8'h94, 8'h98, 8'hA1, 8'hA2, 8'hA4,
    8'hA8, 8'hB0, 8'hC1, 8'hC2, 8'hC4, 8'hC8, 8'hD0, 8'hE0,
    8'h1F, 8'h2F, 8'h37, 8'h3B, 8'h3D, 8'h3E, 8'h4F, 8'h57
  };

  // check byte of 64 data bits; the code word is {check, data}
  function automatic logic [7:0] secded_check(input logic [63:0] data);
    logic [7:0] check;
    logic [63:0] mask;
    for (int check_bit = 0; check_bit < 8; check_bit++) begin
      for (int data_bit = 0; data_bit < 64; data_bit++) begin
        mask[data_bit] = SECDED_COLUMN[data_bit][check_bit];
      end
      check[check_bit] = ^(data & mask);
    end
    return check;
  endfunction

  // zero: clean, a data column: that data bit flipped, weight 1: check bit
  // flipped, anything else: uncorrectable
  function automatic logic [7:0] secded_syndrome(input logic [71:0] code_word);
    return code_word[71:64] ^ secded_check(code_word[63:0]);
  endfunction

endpackage
