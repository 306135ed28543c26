// Asynchronous FIFO with valid and ready on each side and Gray pointers.
// Each side's reset is sent to the other side, which then holds its own port
// not ready. The read side owns the flush: in its own reset it takes the write
// pointer as it stands, and while the write side is in reset it takes zero,
// the value the write pointer is held at, so that nothing written after the
// write side comes back is lost.
module async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH_LOG2 = 3,
  parameter bit REGISTERED_FLUSH = 1'b0
) (
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_valid,
  output logic             write_ready,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_partner_in_reset,

  input  logic             read_clk,
  input  logic             read_rst_n,
  output logic             read_valid,
  input  logic             read_ready,
  output logic [WIDTH-1:0] read_data,
  output logic             read_partner_in_reset
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int POINTER_WIDTH = DEPTH_LOG2 + 1;

  function automatic logic [POINTER_WIDTH-1:0] gray_to_binary(input logic [POINTER_WIDTH-1:0] gray);
    logic [POINTER_WIDTH-1:0] binary;
    binary[POINTER_WIDTH-1] = gray[POINTER_WIDTH-1];
    for (int bit_index = POINTER_WIDTH - 2; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index+1] ^ gray[bit_index];
    end
    return binary;
  endfunction

  logic [WIDTH-1:0] entry [DEPTH];

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] write_pointer_next;
  logic [POINTER_WIDTH-1:0] write_pointer_gray;
  logic [POINTER_WIDTH-1:0] write_pointer_gray_synced;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer_gray;
  logic [POINTER_WIDTH-1:0] read_pointer_gray_synced;
  logic                     write_active;
  logic                     write_full;
  logic                     write_accept;
  logic                     write_rst_n_synced;
  logic                     read_rst_n_synced;
  logic                     read_leaving_reset;
  logic                     read_flush;
  logic                     read_empty;
  logic                     read_accept;
  logic [POINTER_WIDTH-1:0] read_pointer_next;

  // resets across
  sync_cell u_read_reset_sync (
    .clk(write_clk),
    .d(read_rst_n),
    .q(read_rst_n_synced)
  );

  sync_cell u_write_reset_sync (
    .clk(read_clk),
    .d(write_rst_n),
    .q(write_rst_n_synced)
  );

  assign write_partner_in_reset = !read_rst_n_synced;
  assign read_partner_in_reset = !write_rst_n_synced;

  // The write side stops and clears its pointer two edges after the reset
  // input falls, so that the read side sees the in-reset indication before
  // the pointer jumps. The reset asserts asynchronously, hence a synchronizer
  // and not the reset itself on the pointer.
  sync_cell u_write_pointer_reset_sync (
    .clk(write_clk),
    .d(write_rst_n),
    .q(write_active)
  );

  // write side
  sync_cell #(.WIDTH(POINTER_WIDTH)) u_read_pointer_sync (
    .clk(write_clk),
    .d(read_pointer_gray),
    .q(read_pointer_gray_synced)
  );

  assign write_full = write_pointer_gray == {~read_pointer_gray_synced[POINTER_WIDTH-1:POINTER_WIDTH-2],
                                             read_pointer_gray_synced[POINTER_WIDTH-3:0]};
  assign write_ready = write_active && !write_partner_in_reset && !write_full;
  assign write_accept = write_valid && write_ready;
  assign write_pointer_next = write_pointer + 1'b1;

  always_ff @(posedge write_clk) begin
    if (!write_active) begin
      write_pointer <= '0;
      write_pointer_gray <= '0;
    end else if (write_accept) begin
      write_pointer <= write_pointer_next;
      write_pointer_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_accept) begin
      entry[write_pointer[DEPTH_LOG2-1:0]] <= write_data;
    end
  end

  // read side
  sync_cell #(.WIDTH(POINTER_WIDTH)) u_write_pointer_sync (
    .clk(read_clk),
    .d(write_pointer_gray),
    .q(write_pointer_gray_synced)
  );

  always_ff @(posedge read_clk) begin
    read_leaving_reset <= !read_rst_n;
  end

  // With REGISTERED_FLUSH read_valid drops one edge into the read reset, so
  // that it comes from registers only and an asserting reset never moves it
  // between edges. The pointer still flushes at the first edge in reset, so
  // no entry is taken there.
  logic read_hold;

  assign read_flush = !read_rst_n || read_leaving_reset || read_partner_in_reset;
  assign read_hold = REGISTERED_FLUSH ? read_leaving_reset || read_partner_in_reset : read_flush;
  assign read_empty = read_pointer_gray == write_pointer_gray_synced;
  assign read_valid = !read_hold && !read_empty;
  assign read_accept = read_valid && read_ready;
  assign read_pointer_next = read_pointer + 1'b1;
  assign read_data = entry[read_pointer[DEPTH_LOG2-1:0]];

  always_ff @(posedge read_clk) begin
    if (read_partner_in_reset) begin
      read_pointer <= '0;
      read_pointer_gray <= '0;
    end else if (read_flush) begin
      read_pointer <= gray_to_binary(write_pointer_gray_synced);
      read_pointer_gray <= write_pointer_gray_synced;
    end else if (read_accept) begin
      read_pointer <= read_pointer_next;
      read_pointer_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

endmodule
