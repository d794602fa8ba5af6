// ----------------------------------------------------------------------------
// lsdm_lookup_assertions.sv    One pending entry a context
// ----------------------------------------------------------------------------

module lsdm_lookup_assertions
  import lsdm_pkg::*;
(
  input logic                clk,
  input logic                reset,
  input logic [CONTEXTS-1:0] slot_write,
  input logic [CONTEXTS-1:0] slot_valid
);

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

  // A slot holds one credit: it is written only after a group start in an
  // earlier cycle took its previous entry.
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    lookup_slot_credits: assert property (
      @(posedge clk) disable iff (reset || !reset_seen)
      slot_write[c] |-> !slot_valid[c])
      else $error("ASSERTION lookup_slot_credits: context %0d loaded while its slot is full", c);
  end

endmodule

bind lsdm_lookup lsdm_lookup_assertions u_assertions (
  .clk        (clk),
  .reset      (reset),
  .slot_write ({g_slot[11].slot_write,
                 g_slot[10].slot_write,
                 g_slot[9].slot_write,
                 g_slot[8].slot_write,
                 g_slot[7].slot_write,
                 g_slot[6].slot_write,
                 g_slot[5].slot_write,
                 g_slot[4].slot_write,
                 g_slot[3].slot_write,
                 g_slot[2].slot_write,
                 g_slot[1].slot_write,
                 g_slot[0].slot_write}),
  .slot_valid (slot_valid)
);
