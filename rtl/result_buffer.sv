// Result buffer: 64 vectors of 1024 bits across four 64x256 macros.
//
// A STORE loads the accumulators into the store register, which is written to
// all four macros in the next cycle that has no result read. A result read
// takes the two macros of one half and always wins over the store.
module result_buffer (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_enable,

  // stores from the MAC array
  input  logic          store_valid,
  input  logic [5:0]    store_vector,
  input  logic [1023:0] store_data,
  output logic          store_full,

  // result reads from the return path, data the next cycle
  input  logic          read_valid,
  input  logic [5:0]    read_vector,
  input  logic          read_half,
  output logic [511:0]  read_data
);

  // store register, gated because it loads once a STORE
  logic          store_clk;
  logic [1023:0] store_register;
  logic [5:0]    store_address;
  logic          store_write;

  clock_gate u_store_gate (
    .clk         (clk),
    .enable      (store_valid),
    .test_enable (scan_enable),
    .gclk        (store_clk)
  );

  always_ff @(posedge store_clk) begin
    store_register <= store_data;
    store_address <= store_vector;
  end

  assign store_write = store_full && !read_valid;

  always_ff @(posedge clk) begin
    if (!rst_n)
      store_full <= 1'b0;
    else if (store_valid)
      store_full <= 1'b1;
    else if (store_write)
      store_full <= 1'b0;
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
      .addr  (read_valid ? read_vector : store_address),
      .wdata (store_register[256*m +: 256]),
      .rdata (macro_rdata[m])
    );
  end

  always_ff @(posedge clk)
    read_half_q <= read_half;

  assign read_data = read_half_q ? {macro_rdata[3], macro_rdata[2]} : {macro_rdata[1], macro_rdata[0]};

endmodule
