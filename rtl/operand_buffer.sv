// Operand buffer: one 256-bit bank of two 256x128 macros; a host write wins over a MACO read
module operand_buffer (
  input  logic         clk,

  // host operand bursts, row 2b + word
  input  logic         write_valid,
  input  logic [7:0]   write_row,
  input  logic [255:0] write_data,

  // MACO reads, data the next cycle
  input  logic         read_valid,
  input  logic [7:0]   read_row,
  output logic [255:0] read_data
);

  for (genvar part = 0; part < 2; part++) begin : g_part
    sram_256x128 u_macro (
      .clk   (clk),
      .ce    (write_valid || read_valid),
      .we    (write_valid),
      .addr  (write_valid ? write_row : read_row),
      .wdata (write_data[128*part +: 128]),
      .rdata (read_data[128*part +: 128])
    );
  end

endmodule
