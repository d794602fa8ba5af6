// ----------------------------------------------------------------------------
// lsdm_splitter_assertions.sv    Word and slot credits of the splitter
// ----------------------------------------------------------------------------

module lsdm_splitter_assertions
  import lsdm_pkg::*;
(
  input logic                          dsp_clk,
  input logic                          reset,
  input logic [3:0]                    credits [PARTITIONS],
  input logic                          take,
  input logic [2:0]                    block_partition,
  input logic [PARTITIONS-1:0]         slot_credit
);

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

  // Slots taken against each partition's credit
  // A slot credit returns all CONTEXTS slots of a partition at once, because
  // the group start frees them together.
  int slots_taken [PARTITIONS];

  always_ff @(posedge dsp_clk) begin
    for (int p = 0; p < PARTITIONS; p++) begin
      if (reset) begin
        slots_taken[p] <= 0;
      end else begin
        slots_taken[p] <= slots_taken[p] + int'(take && block_partition == 3'(p))
                          - (slot_credit[p] ? CONTEXTS : 0);
      end
    end
  end

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_partition
    splitter_word_credits: assert property (
      @(posedge dsp_clk) disable iff (reset || !reset_seen)
      credits[p] <= 4'(INPUT_BUFFER_WORDS))
      else $error("ASSERTION splitter_word_credits: partition %0d has %0d word credits", p, credits[p]);

    splitter_slot_credits: assert property (
      @(posedge dsp_clk) disable iff (reset || !reset_seen)
      slots_taken[p] >= 0 && slots_taken[p] <= CONTEXTS)
      else $error("ASSERTION splitter_slot_credits: partition %0d has %0d slots taken", p, slots_taken[p]);
  end

endmodule

bind lsdm_splitter lsdm_splitter_assertions u_assertions (.*);
