// ----------------------------------------------------------------------------
// lsdm_splitter_buffer_assertions.sv    Prefix position and word buffer of the splitter
// ----------------------------------------------------------------------------

module lsdm_splitter_buffer_assertions
(
  input logic       dsp_clk,
  input logic       reset,
  input logic       position_stale,
  input logic       extract,
  input logic       prefix_pending,
  input logic [5:0] stored,
  input logic [5:0] payload_distance
);

  // Words of the splitter's buffer, a local parameter that a bind cannot read
  localparam int BUFFER_WORDS = 8;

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

  // The prefix position moves in the cycle after the lookup, so nothing may
  // read it then.
  splitter_position_stale: assert property (
    @(posedge dsp_clk) disable iff (reset || !reset_seen)
    position_stale |-> !extract && !prefix_pending)
    else $error("ASSERTION splitter_position_stale: extract %0d, prefix pending %0d on a stale position",
                extract, prefix_pending);

  splitter_stored_words: assert property (
    @(posedge dsp_clk) disable iff (reset || !reset_seen)
    stored <= 6'(BUFFER_WORDS))
    else $error("ASSERTION splitter_stored_words: %0d words stored", stored);

  splitter_payload_distance: assert property (
    @(posedge dsp_clk) disable iff (reset || !reset_seen)
    payload_distance <= 6'(BUFFER_WORDS))
    else $error("ASSERTION splitter_payload_distance: payload %0d words behind the tail", payload_distance);

endmodule

bind lsdm_splitter lsdm_splitter_buffer_assertions u_buffer_assertions (.*);
