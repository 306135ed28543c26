// Weight buffer: four 256-bit banks of two 256x128 macros, row r in bank r mod 4
module weight_buffer (
  input  logic          clk,

  // weight load
  input  logic          write_valid,
  input  logic [9:0]    write_row,
  input  logic [255:0]  write_data,

  // MAC reads, one address per bank, data the next cycle
  input  logic [3:0]    read_enable,
  input  logic [31:0]   read_address,
  output logic [1023:0] read_data
);

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic       bank_write;
    logic [7:0] bank_address;

    assign bank_write = write_valid && write_row[1:0] == 2'(bank);
    assign bank_address = bank_write ? write_row[9:2] : read_address[8*bank +: 8];

    for (genvar part = 0; part < 2; part++) begin : g_part
      sram_256x128 u_macro (
        .clk   (clk),
        .ce    (bank_write || read_enable[bank]),
        .we    (bank_write),
        .addr  (bank_address),
        .wdata (write_data[128*part +: 128]),
        .rdata (read_data[256*bank + 128*part +: 128])
      );
    end
  end

endmodule
