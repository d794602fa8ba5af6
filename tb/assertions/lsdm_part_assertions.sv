// ----------------------------------------------------------------------------
// lsdm_part_assertions.sv    Group start, lanes, interval writes, lookup latency
// ----------------------------------------------------------------------------

module lsdm_part_assertions
  import lsdm_pkg::*;
(
  input logic                           dsp_clk,
  input logic                           reset,
  input logic                           blk_valid,
  input logic                           blk_first,
  input logic                           blk_lookup,
  input logic                           group_start,
  input logic                           first_step,
  input logic                           load,
  input logic [1:0]                     tick,
  input logic                           store_write,
  input logic [CONTEXT_BITS-1:0]        store_context,
  input logic [CONTEXTS-1:0][3:0]       slot_words,
  input logic [CONTEXTS-1:0][3:0]       free_count,
  input logic                           interval_grant,
  input logic                           config_write,
  input logic                           lookup_busy,
  input logic                           buffer_busy,
  input logic [CONTEXTS-1:0]            store_busy,
  input logic                           step_busy,
  // Stage 1 of each lane takes a payload byte
  input logic [LANES-1:0]               byte_taken
);

  // Prefix at the port to context load (the specification, section 5)
  localparam int LOOKUP_LATENCY = 4;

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

  // ==========================================================================
  // Words by context
  // ==========================================================================

  // stored: words in the context's bit store
  // owned: words of the running codeword's block that its lane has not freed
  int stored [CONTEXTS];
  int owned  [CONTEXTS];

  always_ff @(posedge dsp_clk) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      if (reset) begin
        stored[c] <= 0;
        owned[c]  <= 0;
      end else begin
        stored[c] <= stored[c] + int'(store_write && store_context == CONTEXT_BITS'(c))
                     - int'(free_count[c]);
        // Every lane loads ring slot tick + 1 together
        if (load && 2'(c % 4) == tick + 2'd1) begin
          owned[c] <= int'(slot_words[c]);
        end else begin
          owned[c] <= owned[c] - int'(free_count[c]);
        end
      end
    end
  end

  // ==========================================================================
  // Group start and lanes
  // ==========================================================================

  // At a group start the words beyond those of the running codewords must be
  // the whole block of each pending slot.
  logic [CONTEXTS-1:0] block_whole;
  logic [CONTEXTS-1:0] lane_within;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      block_whole[c] = stored[c] - owned[c] == int'(slot_words[c]);
      lane_within[c] = int'(free_count[c]) <= owned[c] && owned[c] <= stored[c];
      if (tick == 2'(c % 4) && (first_step || byte_taken[c / 4])) begin
        lane_within[c] = lane_within[c] && owned[c] != 0;
      end
    end
  end

  group_start_blocks_whole: assert property (
    @(posedge dsp_clk) disable iff (reset || !reset_seen)
    group_start |-> &block_whole)
    else $error("ASSERTION group_start_blocks_whole: contexts %b lack words of their block", ~block_whole);

  // A lane reads and frees only stored words of its own block
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    lane_within_stored_bits: assert property (
      @(posedge dsp_clk) disable iff (reset || !reset_seen)
      lane_within[c])
      else $error("ASSERTION lane_within_stored_bits: context %0d frees %0d with %0d of its block and %0d stored",
                  c, free_count[c], owned[c], stored[c]);
  end

  // ==========================================================================
  // Interval table
  // ==========================================================================

  // No entry changes while a block waits in a slot or a store or its group
  // runs
  part_interval_write_idle: assert property (
    @(posedge dsp_clk) disable iff (reset || !reset_seen)
    interval_grant && config_write |-> !(lookup_busy || buffer_busy || store_busy != '0 || step_busy))
    else $error("ASSERTION part_interval_write_idle: interval entry written while the partition holds a block");

  // ==========================================================================
  // Lookup latency
  // ==========================================================================

  logic [LOOKUP_LATENCY-1:0] first_history;

  always_ff @(posedge dsp_clk) begin
    if (reset) begin
      first_history <= '0;
    end else begin
      first_history <= {first_history[LOOKUP_LATENCY-2:0], blk_valid && blk_first};
    end
  end

  // blk_lookup rises in the first cycle in which the slot holds the entry
  lookup_latency: assert property (
    @(posedge dsp_clk) disable iff (reset || !reset_seen)
    blk_lookup == first_history[LOOKUP_LATENCY-1])
    else $error("ASSERTION lookup_latency: context load not %0d cycles after the first word at the port",
                LOOKUP_LATENCY);

endmodule

bind lsdm_part lsdm_part_assertions u_assertions (
  .dsp_clk        (dsp_clk),
  .reset          (reset),
  .blk_valid      (blk_valid),
  .blk_first      (blk_first),
  .blk_lookup     (blk_lookup),
  .group_start    (group_start),
  .first_step     (first_step),
  .load           (load),
  .tick           (tick),
  .store_write    (store_write),
  .store_context  (store_context),
  .slot_words     (slot_words),
  .free_count     (free_count),
  .interval_grant (interval_grant),
  .config_write   (config_write),
  .lookup_busy    (lookup_busy),
  .buffer_busy    (buffer_busy),
  .store_busy     (store_busy),
  .step_busy      (step_busy),
  .byte_taken     ({g_lane[2].u_lane.refill_byte != g_lane[2].u_lane.stage1_byte,
                   g_lane[1].u_lane.refill_byte != g_lane[1].u_lane.stage1_byte,
                   g_lane[0].u_lane.refill_byte != g_lane[0].u_lane.stage1_byte})
);
