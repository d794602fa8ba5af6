// ----------------------------------------------------------------------------
// lsdm_bit_store_assertions.sv    Depth of one context's bit store
// ----------------------------------------------------------------------------

module lsdm_bit_store_assertions
  import lsdm_pkg::*;
(
  input logic       clk,
  input logic       reset,
  input logic [3:0] used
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

  // A free past the last stored word wraps the count above the depth
  store_word_space: assert property (
    @(posedge clk) disable iff (reset || !reset_seen)
    used <= 4'(BIT_STORE_WORDS))
    else $error("ASSERTION store_word_space: %0d words used", used);

endmodule

bind lsdm_bit_store lsdm_bit_store_assertions u_assertions (.*);
