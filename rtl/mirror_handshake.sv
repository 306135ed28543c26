// Continuous copy of a register group from one clock to another.
//
// Whenever the handshake is idle, the source side loads its hold register and
// toggles a request. The destination side takes the hold register when it sees
// the toggle and returns it as the acknowledge, which makes the source idle
// again. Each side is reset by its own reset and the handshake resumes by
// itself after a reset of either side.
module mirror_handshake #(
  parameter int WIDTH = 8
) (
  input  logic             source_clk,
  input  logic             source_rst_n,
  input  logic [WIDTH-1:0] source_data,

  input  logic             destination_clk,
  input  logic             destination_rst_n,
  output logic [WIDTH-1:0] destination_data,
  output logic             destination_update
);

  logic             request;
  logic             request_synced;
  logic             acknowledge;
  logic             acknowledge_synced;
  logic             source_idle;
  logic [WIDTH-1:0] hold_data;

  // source side
  assign source_idle = request == acknowledge_synced;

  always_ff @(posedge source_clk) begin
    if (!source_rst_n) begin
      request <= 1'b0;
    end else if (source_idle) begin
      request <= !request;
    end
  end

  // The hold register stays still while the source is in reset, because the
  // destination may still take it after the request falls back to zero.
  always_ff @(posedge source_clk) begin
    if (source_rst_n && source_idle) begin
      hold_data <= source_data;
    end
  end

  sync_cell u_acknowledge_sync (
    .clk (source_clk),
    .d   (acknowledge),
    .q   (acknowledge_synced)
  );

  // destination side
  sync_cell u_request_sync (
    .clk (destination_clk),
    .d   (request),
    .q   (request_synced)
  );

  always_ff @(posedge destination_clk) begin
    if (!destination_rst_n) begin
      acknowledge <= 1'b0;
      destination_update <= 1'b0;
      destination_data <= '0;
    end else begin
      destination_update <= request_synced != acknowledge;
      if (request_synced != acknowledge) begin
        acknowledge <= request_synced;
        destination_data <= hold_data;
      end
    end
  end

endmodule
