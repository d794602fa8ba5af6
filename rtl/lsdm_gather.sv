// ----------------------------------------------------------------------------
// lsdm_gather.sv    Amplitude gather and reorder write queue
// ----------------------------------------------------------------------------

module lsdm_gather
  import lsdm_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,
  input  logic [1:0]                tick,
  input  logic [LANES-1:0][1:0]     amplitude,
  input  logic                      word_end,
  input  logic [2:0]                word_index,
  input  logic                      group_end,
  output logic                      write_valid,
  output logic [6:0]                write_address,
  output logic [63:0]               write_data,
  output logic                      write_last,
  output logic                      busy
);

  // ==========================================================================
  // Gather registers
  // ==========================================================================

  // The queue takes the contexts in order, one a cycle from the cycle after
  // slot 0 ends a word, and by then each context of lane l has shifted in l
  // amplitudes of its next word. Its gather register is l amplitudes longer
  // than a word, so it still holds the whole word when it is read and serves
  // as the staging entry of its context. The registers shift on their slot's
  // tick whether or not a group runs, which keeps that count fixed.
  // Indexed by a full context code, so that the drain select is defined for
  // codes past the last context
  logic [2**CONTEXT_BITS-1:0][63:0] staged_word;

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    logic shift_clock;

    // Slot s is in stage 4 when the tick is s - 1
    lsdm_clock_gate u_gate (
      .clk         (clk),
      .enable      (tick == 2'(slot + 3)),
      .test_enable (scan_en),
      .gated_clk   (shift_clock)
    );

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      logic [2*(32+lane)-1:0] gathered;

      always_ff @(posedge shift_clock) begin
        gathered <= {amplitude[lane], gathered[2*(32+lane)-1:2]};
      end

      assign staged_word[4*lane+slot] = gathered[63:0];
    end
  end

  for (genvar code = CONTEXTS; code < 2**CONTEXT_BITS; code++) begin : g_unused_code
    assign staged_word[code] = '0;
  end

  // ==========================================================================
  // Queue to the reorder bank
  // ==========================================================================

  logic                     drain_active;
  logic [CONTEXT_BITS-1:0]  drain_index;
  logic [2:0]               drain_word;
  logic                     drain_group_end;
  logic                     drain_final;

  assign drain_final = drain_index == CONTEXT_BITS'(CONTEXTS - 1);

  always_ff @(posedge clk) begin
    if (reset) begin
      drain_active <= 1'b0;
      drain_index  <= '0;
    end else if (word_end) begin
      drain_active <= 1'b1;
      drain_index  <= '0;
    end else if (drain_active) begin
      drain_active <= !drain_final;
      drain_index  <= drain_index + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (word_end) begin
      drain_word      <= word_index;
      drain_group_end <= group_end;
    end
  end

  // Write register
  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
      write_last  <= 1'b0;
    end else begin
      write_valid <= drain_active;
      write_last  <= drain_active && drain_final && drain_group_end;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_active) begin
      write_address <= {drain_index, drain_word};
      write_data    <= staged_word[drain_index];
    end
  end

  assign busy = drain_active || write_valid;

endmodule
