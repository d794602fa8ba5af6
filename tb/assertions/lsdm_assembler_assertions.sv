// ----------------------------------------------------------------------------
// lsdm_assembler_assertions.sv    Output credits of the frame assembler
// ----------------------------------------------------------------------------

module lsdm_assembler_assertions
(
  input logic       dsp_clk,
  input logic       reset,
  input logic [3:0] available
);

  // Queue slots of the assembler, each the round trip of one credit
  localparam int OUTPUT_SLOTS = 10;

  // Checks start after the first reset and hold off during every reset. A
  // reset counts once it has been high for four cycles, because a random
  // start state can pulse the synchronized resets for fewer.
  int reset_cycles = 0;
  bit reset_seen   = 1'b0;

  always_ff @(posedge dsp_clk) begin
    reset_cycles <= reset ? reset_cycles + 1 : 0;
    if (reset && reset_cycles >= 3) begin
      reset_seen <= 1'b1;
    end
  end

  assembler_output_credits: assert property (
    @(posedge dsp_clk) disable iff (reset || !reset_seen)
    available <= 4'(OUTPUT_SLOTS))
    else $error("ASSERTION assembler_output_credits: %0d credits available", available);

endmodule

bind lsdm_assembler lsdm_assembler_assertions u_assertions (.*);
