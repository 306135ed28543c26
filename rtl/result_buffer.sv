// Result buffer: 64 vectors of 1024 bits across four 64x256 macros.
//
// A STORE loads the accumulators into one of two store registers, taken in
// turn, and each is written to all four macros, in the order loaded, in a
// cycle that has no result read. A result read takes the two macros of one
// half and always wins over the store. The sequencer lets no more than two
// stores be owed, so a loaded register is never loaded again before its
// write.
module result_buffer (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_enable,

  // stores from the MAC array
  input  logic          store_valid,
  input  logic [5:0]    store_vector,
  input  logic [1023:0] store_data,
  output logic          store_written,

  // result reads from the return path, data the next cycle
  input  logic          read_valid,
  input  logic [5:0]    read_vector,
  input  logic          read_half,
  output logic [511:0]  read_data
);

  // store registers, each gated because it loads once a STORE
  logic [1:0][1023:0] store_register;
  logic [1:0][5:0]    store_address;
  logic [1:0]    store_full;
  logic          load_select;
  logic          write_select;
  logic          store_write;
  logic [1023:0] write_register;
  logic [5:0]    write_address;

  for (genvar r = 0; r < 2; r++) begin : g_store
    logic store_clk;

    clock_gate u_store_gate (
      .clk         (clk),
      .enable      (store_valid && load_select == 1'(r)),
      .test_enable (scan_enable),
      .gclk        (store_clk)
    );

    always_ff @(posedge store_clk) begin
      store_register[r] <= store_data;
      store_address[r] <= store_vector;
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        store_full[r] <= 1'b0;
      else if (store_valid && load_select == 1'(r))
        store_full[r] <= 1'b1;
      else if (store_write && write_select == 1'(r))
        store_full[r] <= 1'b0;
    end
  end

  assign store_write = store_full[write_select] && !read_valid;
  assign store_written = store_write;
  assign write_register = store_register[write_select];
  assign write_address = store_address[write_select];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_select <= 1'b0;
      write_select <= 1'b0;
    end else begin
      load_select <= load_select ^ store_valid;
      write_select <= write_select ^ store_write;
    end
  end

  // macros; macro m holds accumulators 8m to 8m+7
  logic [255:0] macro_rdata [4];
  logic         read_half_q;

  for (genvar m = 0; m < 4; m++) begin : g_macro
    logic macro_read;

    assign macro_read = read_valid && read_half == 1'(m / 2);

    sram_64x256 u_macro (
      .clk   (clk),
      .ce    (macro_read || store_write),
      .we    (!read_valid),
      .addr  (read_valid ? read_vector : write_address),
      .wdata (write_register[256*m +: 256]),
      .rdata (macro_rdata[m])
    );
  end

  always_ff @(posedge clk)
    read_half_q <= read_half;

  assign read_data = read_half_q ? {macro_rdata[3], macro_rdata[2]} : {macro_rdata[1], macro_rdata[0]};

endmodule
