// ----------------------------------------------------------------------------
// lsdm_reorder_assertions.sv    Bank use and output credits of the reorder
// ----------------------------------------------------------------------------

module lsdm_reorder_assertions
  import lsdm_pkg::*;
(
  input logic       clk,
  input logic       reset,
  input logic       write_last,
  input logic [1:0] bank_write,
  input logic [1:0] bank_read,
  input logic [6:0] read_address,
  input logic [3:0] credits
);

  // Credits that the assembler can have out at once
  localparam int OUTPUT_SLOTS = 10;

  // Checks start after the first reset and hold off during every reset. A
  // reset counts once it has been high for four cycles, because a random
  // start state can pulse the synchronized resets for fewer.
  int reset_cycles = 0;
  bit reset_seen   = 1'b0;

  always_ff @(posedge clk) begin
    reset_cycles <= reset ? reset_cycles + 1 : 0;
    if (reset && reset_cycles >= 3) begin
      reset_seen <= 1'b1;
    end
  end

  reorder_output_credits: assert property (
    @(posedge clk) disable iff (reset || !reset_seen)
    credits <= 4'(OUTPUT_SLOTS))
    else $error("ASSERTION reorder_output_credits: %0d output credits held", credits);

  // Unread banks
  // A bank holds unread words from the write of its group's last word until
  // the read of that group's last word.
  bit [1:0] unread_group;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (reset) begin
        unread_group[b] <= 1'b0;
      end else if (bank_write[b] && write_last) begin
        unread_group[b] <= 1'b1;
      end else if (bank_read[b] && read_address == 7'(GROUP_WORDS - 1)) begin
        unread_group[b] <= 1'b0;
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    reorder_bank_unread: assert property (
      @(posedge clk) disable iff (reset || !reset_seen)
      bank_write[b] |-> !unread_group[b] && !bank_read[b])
      else $error("ASSERTION reorder_bank_unread: bank %0d written while it holds unread words", b);
  end

endmodule

bind lsdm_reorder lsdm_reorder_assertions u_assertions (.*);
