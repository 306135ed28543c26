// Reset synchronizer, released on clk; asserted asynchronously, or on clk
// where SYNC_ASSERT is set
module reset_sync #(
  parameter bit SYNC_ASSERT = 1'b0
) (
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

  // A domain whose registers all reset synchronously gains nothing from an
  // asynchronous assertion, and every register would then sample the raw
  // reset. With SYNC_ASSERT the reset passes both stages in either
  // direction, so the first stage is its only asynchronous sampler.
  if (SYNC_ASSERT) begin : g_sync_assert
    always_ff @(posedge clk) begin
      release_stage <= {release_stage[0], reset_enable_n};
    end
  end else begin : g_async_assert
    always_ff @(posedge clk or negedge reset_enable_n) begin
      if (!reset_enable_n) begin
        release_stage <= 2'b00;
      end else begin
        release_stage <= {release_stage[0], 1'b1};
      end
    end
  end

  assign rst_n = release_stage[1] | test_mode;

endmodule
