// ----------------------------------------------------------------------------
// lsdm_part_input_buffer_assertions.sv    Depth of the partition's input buffer
// ----------------------------------------------------------------------------

module lsdm_part_input_buffer_assertions
  import lsdm_pkg::*;
(
  input logic       clk,
  input logic       reset,
  input logic [3:0] count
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

  buffer_word_credits: assert property (
    @(posedge clk) disable iff (reset || !reset_seen)
    count <= 4'(INPUT_BUFFER_WORDS))
    else $error("ASSERTION buffer_word_credits: %0d words held", count);

endmodule

bind lsdm_part_input_buffer lsdm_part_input_buffer_assertions u_assertions (.*);
