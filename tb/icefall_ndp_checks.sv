`timescale 1ns/1ps
// Assertions bound into the weight buffer and the result buffer

// no MAC read of a weight bank in the cycle that the bank is written
module weight_meet_check (
  input logic       clk,
  input logic       write_valid,
  input logic [9:0] write_row,
  input logic [3:0] read_enable
);

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    always @(posedge clk)
      if (write_valid === 1'b1 && read_enable[bank] === 1'b1)
        assert (write_row[1:0] != 2'(bank))
        else $error("weight bank %0d: a MAC read meets the write of row %0d", bank, write_row);
  end

endmodule

// A store register is loaded again only in the cycle of its macro write,
// which takes the old contents at that edge.
module store_reload_check (
  input logic       clk,
  input logic       rst_n,
  input logic       store_valid,
  input logic [1:0] store_full,
  input logic       load_select,
  input logic       store_write,
  input logic       write_select
);

  always @(posedge clk)
    if (rst_n === 1'b1 && store_valid === 1'b1)
      assert (!store_full[load_select] || store_write && write_select == load_select)
      else $error("store register %0d loaded again before its macro write", load_select);

endmodule

bind weight_buffer weight_meet_check u_weight_meet_check (
  .clk         (clk),
  .write_valid (write_valid),
  .write_row   (write_row),
  .read_enable (read_enable)
);

bind result_buffer store_reload_check u_store_reload_check (
  .clk          (clk),
  .rst_n        (rst_n),
  .store_valid  (store_valid),
  .store_full   (store_full),
  .load_select  (load_select),
  .store_write  (store_write),
  .write_select (write_select)
);
