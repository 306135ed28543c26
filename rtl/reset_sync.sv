// Reset synchronizer, asserted asynchronously and released on clk
module reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_n
);

  // In test mode the reset is held released, so that scan shift controls
  // every register behind this domain.
  logic reset_enable_n;
  logic [1:0] release_stage;

  assign reset_enable_n = rst_async_n | test_mode;

  always_ff @(posedge clk or negedge reset_enable_n) begin
    if (!reset_enable_n) begin
      release_stage <= 2'b00;
    end else begin
      release_stage <= {release_stage[0], 1'b1};
    end
  end

  assign rst_n = release_stage[1] | test_mode;

endmodule
