// ----------------------------------------------------------------------------
// lsdm_lane.sv    Arithmetic-coding lane, four-stage ring
// ----------------------------------------------------------------------------

module lsdm_lane
  import lsdm_pkg::*;
(
  input  logic                                clk,
  input  logic [1:0]                          tick,
  input  logic                                active,
  input  logic                                first_step,
  input  logic                                last_step,
  input  logic [COUNT_BITS-1:0]               remaining,
  input  logic                                recip_load,
  input  logic [RECIP_BITS-1:0]               recip_data,
  input  logic                                load,
  input  logic [3:0][WIDTH-1:0]               load_interval,
  input  logic [3:0][3*COUNT_BITS-1:0]        load_sums,
  input  logic [3:0][3:0]                     load_words,
  input  logic [3:0][63:0]                    head_word,
  output logic [1:0]                          amplitude,
  output logic [3:0]                          free_count
);

  localparam int SUMS_BITS    = 3 * COUNT_BITS;
  localparam int PRODUCT_BITS = WIDTH + RECIP_BITS;
  localparam int WINDOW_BITS  = 16;

  // ==========================================================================
  // Ring registers
  // ==========================================================================

  // The counts travel as the running sums n0, n0 + n1 and n0 + n1 + n2. The
  // count of amplitude 3 is the rest of the steps left.
  // Stage 1: multiply and window refill
  logic [WIDTH-1:0]        stage1_interval;
  logic [WIDTH-1:0]        stage1_offset;
  logic [SUMS_BITS-1:0]    stage1_sums;
  logic [WINDOW_BITS-1:0]  stage1_window;
  logic [3:0]              stage1_window_bits;
  logic [2:0]              stage1_byte;
  logic [3:0]              stage1_words;

  // Stage 2: boundaries
  logic [WIDTH-1:0]        stage2_unit;
  logic [1:0]              stage2_highest;
  logic [WIDTH-1:0]        stage2_interval;
  logic [WIDTH-1:0]        stage2_offset;
  logic [SUMS_BITS-1:0]    stage2_sums;
  logic [WINDOW_BITS-1:0]  stage2_window;
  logic [3:0]              stage2_window_bits;
  logic [2:0]              stage2_byte;
  logic [3:0]              stage2_words;

  // Stage 3: selection
  logic [WIDTH-1:0]        stage3_bound1;
  logic [WIDTH-1:0]        stage3_bound2;
  logic [WIDTH-1:0]        stage3_bound3;
  logic [1:0]              stage3_highest;
  logic [WIDTH-1:0]        stage3_interval;
  logic [WIDTH-1:0]        stage3_offset;
  logic [SUMS_BITS-1:0]    stage3_sums;
  logic [WINDOW_BITS-1:0]  stage3_window;
  logic [3:0]              stage3_window_bits;
  logic [2:0]              stage3_byte;
  logic [3:0]              stage3_words;

  // Stage 4: renormalization
  logic [1:0]              stage4_symbol;
  logic [WIDTH-1:0]        stage4_interval;
  logic [WIDTH-1:0]        stage4_offset;
  logic [SUMS_BITS-1:0]    stage4_sums;
  logic [WINDOW_BITS-1:0]  stage4_window;
  logic [3:0]              stage4_window_bits;
  logic [2:0]              stage4_byte;
  logic [3:0]              stage4_words;

  // ==========================================================================
  // Stage 1
  // ==========================================================================

  // Reciprocal
  // Each lane keeps its own copy, so the multiplier inputs carry no fan-out
  // to the other lanes.
  logic [RECIP_BITS-1:0] recip;

  always_ff @(posedge clk) begin
    if (recip_load) begin
      recip <= recip_data;
    end
  end

  // Interval unit
  // Only bits 49:30 of the product form the unit. The low bits feed its carry
  // and bit 50 is zero because the reciprocal never exceeds 2^30.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PRODUCT_BITS-1:0] product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [WIDTH-1:0]        unit;

  assign product = PRODUCT_BITS'(stage1_interval) * PRODUCT_BITS'(recip);
  assign unit    = product[RECIP_SHIFT +: WIDTH];

  // Highest amplitude with a count
  logic [COUNT_BITS-1:0] stage1_sum1;
  logic [COUNT_BITS-1:0] stage1_sum2;
  logic [COUNT_BITS-1:0] stage1_sum3;
  logic [1:0]            highest;

  assign stage1_sum1 = stage1_sums[0 +: COUNT_BITS];
  assign stage1_sum2 = stage1_sums[COUNT_BITS +: COUNT_BITS];
  assign stage1_sum3 = stage1_sums[2*COUNT_BITS +: COUNT_BITS];

  always_comb begin
    if (stage1_sum3 != remaining) begin
      highest = 2'd3;
    end else if (stage1_sum2 != stage1_sum3) begin
      highest = 2'd2;
    end else if (stage1_sum1 != stage1_sum2) begin
      highest = 2'd1;
    end else begin
      highest = 2'd0;
    end
  end

  // Payload bits of the context in stage 1
  logic [63:0]      head;
  logic [7:0][7:0]  head_bytes;
  logic [7:0]       head_byte;
  logic [7:0]       byte_reversed;
  logic [18:0]      first_offset;
  logic [12:0]      first_window;

  assign head       = head_word[tick];
  assign head_bytes = head;
  assign head_byte  = head_bytes[stage1_byte];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      byte_reversed[7-i] = head_byte[i];
    end
    for (int i = 0; i < 19; i++) begin
      first_offset[18-i] = head[i];
    end
    for (int i = 0; i < 13; i++) begin
      first_window[12-i] = head[19+i];
    end
  end

  // Window refill
  // The first step takes bits 0 to 31 of the first word. Later steps take a
  // byte whenever fewer than 8 bits are left, and zeros once the block's
  // words are used up.
  logic [WIDTH-1:0]        refill_offset;
  logic [WINDOW_BITS-1:0]  refill_window;
  logic [3:0]              refill_window_bits;
  logic [2:0]              refill_byte;
  logic [3:0]              refill_words;
  logic                    word_done;

  always_comb begin
    refill_offset      = stage1_offset;
    refill_window      = stage1_window;
    refill_window_bits = stage1_window_bits;
    refill_byte        = stage1_byte;
    refill_words       = stage1_words;
    word_done          = 1'b0;
    if (first_step) begin
      refill_offset      = {1'b0, first_offset};
      refill_window      = {first_window, 3'b000};
      refill_window_bits = 4'd13;
      refill_byte        = 3'd4;
    end else if (active && !stage1_window_bits[3]) begin
      refill_window_bits = stage1_window_bits + 4'd8;
      if (stage1_words != 4'd0) begin
        refill_window = stage1_window | ({byte_reversed, 8'h00} >> stage1_window_bits);
        refill_byte   = stage1_byte + 3'd1;
        word_done     = stage1_byte == 3'd7;
        refill_words  = stage1_words - {3'b000, word_done};
      end
    end
  end

  // Freed words
  // The last step frees every word of the block that is still held, so a
  // block whose payload was not used up leaves nothing behind.
  assign free_count = last_step ? stage1_words : {3'b000, word_done};

  always_ff @(posedge clk) begin
    stage2_unit        <= unit;
    stage2_highest     <= highest;
    stage2_interval    <= stage1_interval;
    stage2_offset      <= refill_offset;
    stage2_sums        <= stage1_sums;
    stage2_window      <= refill_window;
    stage2_window_bits <= refill_window_bits;
    stage2_byte        <= refill_byte;
    stage2_words       <= refill_words;
  end

  // ==========================================================================
  // Stage 2
  // ==========================================================================

  // Boundaries
  // Each product is below R for a valid state, so 20 bits hold it.
  logic [WIDTH-1:0] bound1;
  logic [WIDTH-1:0] bound2;
  logic [WIDTH-1:0] bound3;

  assign bound1 = stage2_unit * WIDTH'(stage2_sums[0 +: COUNT_BITS]);
  assign bound2 = stage2_unit * WIDTH'(stage2_sums[COUNT_BITS +: COUNT_BITS]);
  assign bound3 = stage2_unit * WIDTH'(stage2_sums[2*COUNT_BITS +: COUNT_BITS]);

  always_ff @(posedge clk) begin
    stage3_bound1      <= bound1;
    stage3_bound2      <= bound2;
    stage3_bound3      <= bound3;
    stage3_highest     <= stage2_highest;
    stage3_interval    <= stage2_interval;
    stage3_offset      <= stage2_offset;
    stage3_sums        <= stage2_sums;
    stage3_window      <= stage2_window;
    stage3_window_bits <= stage2_window_bits;
    stage3_byte        <= stage2_byte;
    stage3_words       <= stage2_words;
  end

  // ==========================================================================
  // Stage 3
  // ==========================================================================

  // Compares against the boundaries
  logic [WIDTH:0] offset_minus_bound1;
  logic [WIDTH:0] offset_minus_bound2;
  logic [WIDTH:0] offset_minus_bound3;

  assign offset_minus_bound1 = {1'b0, stage3_offset} - {1'b0, stage3_bound1};
  assign offset_minus_bound2 = {1'b0, stage3_offset} - {1'b0, stage3_bound2};
  assign offset_minus_bound3 = {1'b0, stage3_offset} - {1'b0, stage3_bound3};

  // Amplitude selection
  logic [1:0] below;
  logic [1:0] symbol;

  always_comb begin
    if (!offset_minus_bound3[WIDTH]) begin
      below = 2'd3;
    end else if (!offset_minus_bound2[WIDTH]) begin
      below = 2'd2;
    end else if (!offset_minus_bound1[WIDTH]) begin
      below = 2'd1;
    end else begin
      below = 2'd0;
    end
    symbol = (below > stage3_highest) ? stage3_highest : below;
  end

  // New interval and offset
  logic [WIDTH-1:0] selected_offset;
  logic [WIDTH-1:0] selected_base;
  logic [WIDTH-1:0] selected_top;
  logic [WIDTH-1:0] selected_interval;

  always_comb begin
    case (symbol)
      2'd0: begin
        selected_offset = stage3_offset;
        selected_base   = '0;
        selected_top    = stage3_bound1;
      end
      2'd1: begin
        selected_offset = offset_minus_bound1[WIDTH-1:0];
        selected_base   = stage3_bound1;
        selected_top    = stage3_bound2;
      end
      2'd2: begin
        selected_offset = offset_minus_bound2[WIDTH-1:0];
        selected_base   = stage3_bound2;
        selected_top    = stage3_bound3;
      end
      default: begin
        selected_offset = offset_minus_bound3[WIDTH-1:0];
        selected_base   = stage3_bound3;
        selected_top    = stage3_interval;
      end
    endcase
    if (symbol == stage3_highest) begin
      selected_top = stage3_interval;
    end
  end

  assign selected_interval = selected_top - selected_base;

  // Count update
  logic [SUMS_BITS-1:0] selected_sums;

  assign selected_sums[0 +: COUNT_BITS]            = stage3_sums[0 +: COUNT_BITS]
                                                   - COUNT_BITS'(symbol == 2'd0);
  assign selected_sums[COUNT_BITS +: COUNT_BITS]   = stage3_sums[COUNT_BITS +: COUNT_BITS]
                                                   - COUNT_BITS'(symbol <= 2'd1);
  assign selected_sums[2*COUNT_BITS +: COUNT_BITS] = stage3_sums[2*COUNT_BITS +: COUNT_BITS]
                                                   - COUNT_BITS'(symbol <= 2'd2);

  always_ff @(posedge clk) begin
    stage4_symbol      <= symbol;
    stage4_interval    <= selected_interval;
    stage4_offset      <= selected_offset;
    stage4_sums        <= selected_sums;
    stage4_window      <= stage3_window;
    stage4_window_bits <= stage3_window_bits;
    stage4_byte        <= stage3_byte;
    stage4_words       <= stage3_words;
  end

  // ==========================================================================
  // Stage 4
  // ==========================================================================

  // Leading zeros
  // The selected interval is at least 2^11, so eight is the largest shift.
  logic [3:0] zeros;

  always_comb begin
    zeros = 4'd8;
    for (int i = 7; i >= 0; i--) begin
      if (stage4_interval[WIDTH-1-i]) begin
        zeros = 4'(i);
      end
    end
  end

  // Shift
  // The low byte of the shifted pair is the rest of the window, which the
  // window register carries on its own.
  logic [WIDTH-1:0]        normal_interval;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WIDTH+7:0]        shifted_offset;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [WINDOW_BITS-1:0]  normal_window;
  logic [3:0]              normal_window_bits;

  assign normal_interval    = stage4_interval << zeros;
  assign shifted_offset     = {stage4_offset, stage4_window[WINDOW_BITS-1 -: 8]} << zeros;
  assign normal_window      = stage4_window << zeros;
  assign normal_window_bits = stage4_window_bits - zeros;

  assign amplitude = stage4_symbol;

  // Ring closure
  // A new codeword enters in place of the one that has finished. Its offset
  // and window are filled by the first step, so only the interval, the
  // counts and the word count come from the pending slot.
  logic [1:0] load_slot;

  assign load_slot = tick + 2'd1;

  always_ff @(posedge clk) begin
    if (load) begin
      stage1_interval <= load_interval[load_slot];
      stage1_sums     <= load_sums[load_slot];
      stage1_words    <= load_words[load_slot];
    end else begin
      stage1_interval <= normal_interval;
      stage1_sums     <= stage4_sums;
      stage1_words    <= stage4_words;
    end
    stage1_offset      <= shifted_offset[WIDTH+7:8];
    stage1_window      <= normal_window;
    stage1_window_bits <= normal_window_bits;
    stage1_byte        <= stage4_byte;
  end

endmodule
