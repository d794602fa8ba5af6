// ----------------------------------------------------------------------------
// lsdm_bit_store.sv    Circular payload store of one context
// ----------------------------------------------------------------------------

module lsdm_bit_store
  import lsdm_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        write,
  input  logic        write_last,
  input  logic [63:0] write_data,
  input  logic [3:0]  free_count,
  input  logic        group_start,
  output logic [63:0] head_word,
  output logic        space,
  output logic        complete,
  output logic        busy
);

  localparam int WORDS = BIT_STORE_WORDS;

  // ==========================================================================
  // Pointers
  // ==========================================================================

  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic [3:0] used;
  logic [4:0] read_sum;

  assign read_sum = {1'b0, read_pointer} + {1'b0, free_count};

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 4'd0;
      read_pointer  <= 4'd0;
      used          <= 4'd0;
    end else begin
      if (write) begin
        write_pointer <= (write_pointer == 4'(WORDS - 1)) ? 4'd0 : write_pointer + 4'd1;
      end
      read_pointer <= (read_sum >= 5'(WORDS)) ? 4'(read_sum - 5'(WORDS)) : read_sum[3:0];
      used         <= used + {3'b000, write} - free_count;
    end
  end

  assign space = used != 4'(WORDS);
  assign busy  = used != 4'd0;

  // Block complete once its last word is stored
  always_ff @(posedge clk) begin
    if (reset) begin
      complete <= 1'b0;
    end else if (write && write_last) begin
      complete <= 1'b1;
    end else if (group_start) begin
      complete <= 1'b0;
    end
  end

  // ==========================================================================
  // Words
  // ==========================================================================

  // Each word has its own clock gate and takes the shared write bus as is
  logic [WORDS-1:0][63:0] words;

  for (genvar w = 0; w < WORDS; w++) begin : g_word
    logic        word_clock;
    logic [63:0] word;

    lsdm_clock_gate u_gate (
      .clk         (clk),
      .enable      (write && (write_pointer == 4'(w))),
      .test_enable (scan_en),
      .gated_clk   (word_clock)
    );

    always_ff @(posedge word_clock) begin
      word <= write_data;
    end

    assign words[w] = word;
  end

  // Head word
  always_comb begin
    head_word = '0;
    for (int w = 0; w < WORDS; w++) begin
      head_word = head_word | (words[w] & {64{read_pointer == 4'(w)}});
    end
  end

endmodule
