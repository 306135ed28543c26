// Single-port SRAM macro, 64 words of 256 bits, registered read
module sram_64x256 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic macro_clk;

  // The macro's clock runs only in cycles that access it.
  clock_gate u_clock_gate (
    .clk(clk),
    .enable(ce),
    .test_enable(1'b0),
    .gclk(macro_clk)
  );

  fakeram7_64x256 u_macro (
    .clk(macro_clk),
    .ce_in(ce),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(rdata)
  );

endmodule
