// ----------------------------------------------------------------------------
// lsdm_part_input_buffer.sv    Input word buffer of the partition
// ----------------------------------------------------------------------------

module lsdm_part_input_buffer
  import lsdm_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,
  input  logic                      push,
  input  logic                      push_last,
  input  logic [CONTEXT_BITS-1:0]   push_context,
  input  logic [63:0]               push_data,
  input  logic [CONTEXTS-1:0]       space,
  output logic                      pop,
  output logic                      pop_last,
  output logic [CONTEXT_BITS-1:0]   pop_context,
  output logic [63:0]               pop_data,
  output logic                      word_credit,
  output logic                      busy
);

  localparam int DEPTH        = INPUT_BUFFER_WORDS;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int ENTRY_BITS   = 64 + CONTEXT_BITS + 1;

  // ==========================================================================
  // Pointers
  // ==========================================================================

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      word_credit   <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count       <= count + (POINTER_BITS+1)'(push) - (POINTER_BITS+1)'(pop);
      word_credit <= pop;
    end
  end

  assign busy = count != '0;

  // ==========================================================================
  // Entries
  // ==========================================================================

  logic [DEPTH-1:0][ENTRY_BITS-1:0] entries;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic                  entry_clock;
    logic [ENTRY_BITS-1:0] entry;

    lsdm_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (write_pointer == POINTER_BITS'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= {push_last, push_context, push_data};
    end

    assign entries[e] = entry;
  end

  // Head word goes to its bit store when that store has a free word
  assign {pop_last, pop_context, pop_data} = entries[read_pointer];
  // Context codes past the last context read as a store with no space, so
  // that the select is defined for every code.
  logic [2**CONTEXT_BITS-1:0] space_by_code;

  assign space_by_code = (2**CONTEXT_BITS)'(space);
  assign pop           = (count != '0) && space_by_code[pop_context];

endmodule
