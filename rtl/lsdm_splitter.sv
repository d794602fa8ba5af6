// ----------------------------------------------------------------------------
// lsdm_splitter.sv    Prefix splitter of the input stream
// ----------------------------------------------------------------------------

module lsdm_splitter
  import lsdm_pkg::*;
(
  input  logic                    dsp_clk,
  input  logic                    reset,
  input  logic                    scan_en,

  // Input stream
  input  logic [63:0]             fec_data,
  input  logic                    fec_valid,
  output logic                    fec_ready,

  // Control
  input  logic                    ctrl_enable,
  input  logic [1:0]              ctrl_mode,
  output logic                    sample,
  output logic [1:0]              sample_mode,
  input  logic                    count_write,
  input  logic [7:0]              count_row,
  input  logic [COUNT_BITS-1:0]   count_value,

  // Credits returned through the spine
  input  logic [PARTITIONS-1:0]   word_credit,
  input  logic [PARTITIONS-1:0]   slot_credit,

  // Block bus
  output logic                    bus_valid,
  output logic [2:0]              bus_partition,
  output logic                    bus_first,
  output logic                    bus_last,
  output logic [1:0]              bus_mode,
  output logic [5:0]              bus_prefix,
  output logic [CONTEXT_BITS-1:0] bus_context,
  output logic [63:0]             bus_data
);

  // Stream positions count bits modulo 4,096. The parser runs at most about
  // 18 words ahead of the oldest buffered word, well inside this range.
  localparam int BUFFER_WORDS   = 8;
  localparam int INDEX_BITS     = 3;
  localparam int POSITION_BITS  = 12;
  localparam int WORD_BITS      = POSITION_BITS - 6;
  localparam int REMAINING_BITS = 10;
  localparam int PREFIX_BITS    = 6;

  // ==========================================================================
  // Input register
  // ==========================================================================

  logic        input_valid;
  logic [63:0] input_data;
  logic        input_enable;
  logic        push;

  // The input register takes a plain enable, not a clock gate, because in
  // some simulators a gated clock races with the testbench that drives the
  // port.
  always_ff @(posedge dsp_clk) begin
    if (input_enable) begin
      input_data <= fec_data;
    end
  end

  always_ff @(posedge dsp_clk) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else if (input_enable) begin
      input_valid <= fec_valid;
    end else if (push) begin
      input_valid <= 1'b0;
    end
  end

  // ==========================================================================
  // Word buffer
  // ==========================================================================

  logic [63:0]          buffer_word [BUFFER_WORDS];
  logic [WORD_BITS-1:0] tail;
  logic [WORD_BITS-1:0] tail_next;
  logic [WORD_BITS-1:0] head;
  logic [WORD_BITS-1:0] stored;
  logic                 input_valid_next;

  assign stored    = tail - head;
  assign push      = input_valid && stored < WORD_BITS'(BUFFER_WORDS);
  assign tail_next = tail + WORD_BITS'(push);

  for (genvar i = 0; i < BUFFER_WORDS; i++) begin : g_buffer
    logic        word_clk;
    logic [63:0] word;

    lsdm_clock_gate u_gate (
      .clk         (dsp_clk),
      .enable      (push && tail[INDEX_BITS-1:0] == INDEX_BITS'(i)),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= input_data;
    end

    assign buffer_word[i] = word;
  end

  always_ff @(posedge dsp_clk) begin
    if (reset) begin
      tail <= '0;
    end else begin
      tail <= tail_next;
    end
  end

  // fec_ready is a register, so it may only rise when the word in the input
  // register next cycle is sure to find room. The head can only move on.
  // input_enable is a copy of fec_ready that carries the load of the input
  // register, which leaves the port flop with the port alone.
  logic ready_next;

  assign input_valid_next = input_enable ? fec_valid : (input_valid && !push);
  assign ready_next       = !input_valid_next || (tail_next - head) < WORD_BITS'(BUFFER_WORDS);

  always_ff @(posedge dsp_clk) begin
    if (reset) begin
      fec_ready    <= 1'b0;
      input_enable <= 1'b0;
    end else begin
      fec_ready    <= ready_next;
      input_enable <= ready_next;
    end
  end

  // ==========================================================================
  // Prefix parser
  // ==========================================================================

  logic [POSITION_BITS-1:0]  prefix_position;
  logic [INDEX_BITS-1:0]     prefix_index;
  logic [68:0]               prefix_window;
  logic [PREFIX_BITS-1:0]    prefix_bits;
  logic [WORD_BITS-1:0]      prefix_distance;
  logic [WORD_BITS-1:0]      prefix_words;
  logic                      prefix_ready;
  logic                      extract;

  logic                      lookup_valid;
  logic                      select_valid;
  logic [1:0]                lookup_mode;
  logic [PREFIX_BITS-1:0]    lookup_prefix;
  logic [COUNT_BITS-1:0]     lookup_k;

  logic                      desc_valid;
  logic [1:0]                desc_mode;
  logic [PREFIX_BITS-1:0]    desc_prefix;
  logic [COUNT_BITS-1:0]     desc_k;
  logic                      take;

  // Prefix fetch
  assign prefix_index  = prefix_position[6 +: INDEX_BITS];
  assign prefix_window = {buffer_word[prefix_index + 1'b1][4:0], buffer_word[prefix_index]};
  assign prefix_bits   = PREFIX_BITS'(prefix_window >> prefix_position[5:0]);

  // The distance is signed: the parser may point past the last word in.
  assign prefix_distance = tail - prefix_position[POSITION_BITS-1:6];
  assign prefix_words    = prefix_position[5:0] > 6'd58 ? WORD_BITS'(2) : WORD_BITS'(1);
  assign prefix_ready    = !prefix_distance[WORD_BITS-1] && prefix_distance >= prefix_words;

  // Mode and enable are sampled here, one block ahead of the word output.
  assign extract     = ctrl_enable && !lookup_valid && !select_valid && !desc_valid && prefix_ready;
  assign sample      = extract;
  assign sample_mode = ctrl_mode;

  always_ff @(posedge dsp_clk) begin
    if (reset) begin
      lookup_valid <= 1'b0;
      select_valid <= 1'b0;
    end else begin
      lookup_valid <= extract;
      select_valid <= lookup_valid;
    end
  end

  always_ff @(posedge dsp_clk) begin
    if (extract) begin
      lookup_mode   <= ctrl_mode;
      lookup_prefix <= prefix_bits;
    end
  end

  // Bit-count lookup
  lsdm_splitter_counts u_counts (
    .dsp_clk     (dsp_clk),
    .scan_en     (scan_en),
    .write       (count_write),
    .write_row   (count_row),
    .write_value (count_value),
    .read        (lookup_valid),
    .read_row    ({lookup_mode, lookup_prefix}),
    .read_value  (lookup_k)
  );

  // The prefix position moves on one cycle after the lookup, from the
  // registered k, to keep the count table read out of the adder path. The
  // next extract cannot come earlier, because it waits for the emitter to
  // take the descriptor.
  logic position_stale;

  always_ff @(posedge dsp_clk) begin
    if (reset) begin
      position_stale <= 1'b0;
    end else begin
      position_stale <= select_valid;
    end
  end

  always_ff @(posedge dsp_clk) begin
    if (reset) begin
      prefix_position <= '0;
    end else if (position_stale) begin
      prefix_position <= prefix_position + POSITION_BITS'(PREFIX_BITS) + POSITION_BITS'(desc_k);
    end
  end

  always_ff @(posedge dsp_clk) begin
    if (reset) begin
      desc_valid <= 1'b0;
    end else if (select_valid) begin
      desc_valid <= 1'b1;
    end else if (take) begin
      desc_valid <= 1'b0;
    end
  end

  always_ff @(posedge dsp_clk) begin
    if (select_valid) begin
      desc_mode   <= lookup_mode;
      desc_prefix <= lookup_prefix;
      desc_k      <= lookup_k;
    end
  end

  // ==========================================================================
  // Word output
  // ==========================================================================

  logic                      in_block;
  logic [POSITION_BITS-1:0]  payload_position;
  logic [REMAINING_BITS-1:0] remaining;
  logic [CONTEXT_BITS-1:0]   block_context;
  logic [2:0]                block_partition;

  logic                      word_pending;
  logic                      first;
  logic                      last;
  logic [REMAINING_BITS-1:0] block_bits;
  logic [6:0]                word_bits;
  logic [7:0]                word_reach;
  logic [1:0]                words_needed;
  logic [WORD_BITS-1:0]      payload_distance;
  logic                      data_ready;
  logic                      emit;
  logic                      prefix_pending;

  logic                      advance;
  logic [3:0]                credits [PARTITIONS];
  logic [3:0]                credits_returned [PARTITIONS];
  logic                      credit_ready;
  logic [PARTITIONS-1:0]     slot_free;

  assign first        = !in_block;
  assign word_pending = in_block || desc_valid;
  assign block_bits   = in_block ? remaining : REMAINING_BITS'(desc_k);
  assign last         = block_bits <= REMAINING_BITS'(64);
  assign word_bits    = last ? block_bits[6:0] : 7'd64;
  assign word_reach   = 8'(payload_position[5:0]) + 8'(word_bits);

  always_comb begin
    if (word_bits == 7'd0) begin
      words_needed = 2'd0;
    end else if (word_reach > 8'd64) begin
      words_needed = 2'd2;
    end else begin
      words_needed = 2'd1;
    end
  end

  assign payload_distance = tail - payload_position[POSITION_BITS-1:6];
  assign data_ready       = payload_distance >= WORD_BITS'(words_needed);

  assign emit = word_pending
             && data_ready
             && credit_ready
             && (in_block || slot_free[block_partition]);

  assign take    = emit && first;
  assign advance = emit && last && block_context == CONTEXT_BITS'(CONTEXTS - 1);

  // The payload position already points at the next block's payload while
  // its prefix is still unread, so the prefix position holds the head then.
  assign prefix_pending = !in_block && !desc_valid && !lookup_valid && !select_valid;
  assign head           = prefix_pending ? prefix_position[POSITION_BITS-1:6] : payload_position[POSITION_BITS-1:6];

  always_ff @(posedge dsp_clk) begin
    if (reset) begin
      in_block         <= 1'b0;
      payload_position <= POSITION_BITS'(PREFIX_BITS);
      block_context    <= '0;
      block_partition  <= '0;
    end else if (emit) begin
      if (last) begin
        in_block         <= 1'b0;
        payload_position <= payload_position + POSITION_BITS'(word_bits) + POSITION_BITS'(PREFIX_BITS);
        if (block_context == CONTEXT_BITS'(CONTEXTS - 1)) begin
          block_context   <= '0;
          block_partition <= block_partition + 1'b1;
        end else begin
          block_context <= block_context + 1'b1;
        end
      end else begin
        in_block         <= 1'b1;
        payload_position <= payload_position + POSITION_BITS'(64);
      end
    end
  end

  always_ff @(posedge dsp_clk) begin
    if (emit && !last) begin
      remaining <= block_bits - REMAINING_BITS'(64);
    end
  end

  // Word and slot credits
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_credit
    logic spend;

    assign spend               = emit && block_partition == 3'(p);
    assign credits_returned[p] = credits[p] + 4'(word_credit[p]);

    always_ff @(posedge dsp_clk) begin
      if (reset) begin
        credits[p] <= 4'(INPUT_BUFFER_WORDS);
      end else if (word_credit[p] && !spend) begin
        credits[p] <= credits[p] + 1'b1;
      end else if (spend && !word_credit[p]) begin
        credits[p] <= credits[p] - 1'b1;
      end
    end

    // The slots of a partition are filled in context order and freed
    // together by the group start, so one flag stands for all of them.
    always_ff @(posedge dsp_clk) begin
      if (reset) begin
        slot_free[p] <= 1'b1;
      end else if (slot_credit[p]) begin
        slot_free[p] <= 1'b1;
      end else if (take && block_partition == 3'(p) && block_context == CONTEXT_BITS'(CONTEXTS - 1)) begin
        slot_free[p] <= 1'b0;
      end
    end

  end

  // The emit reads the credit of its partition from a register, which keeps
  // the counter select off the emit path. The counts of this partition and
  // the next are formed ahead of the emit, which only picks between them.
  logic [2:0] partition_next;

  assign partition_next = block_partition + 1'b1;

  always_ff @(posedge dsp_clk) begin
    if (reset) begin
      credit_ready <= 1'b1;
    end else if (advance) begin
      credit_ready <= credits_returned[partition_next] != 4'd0;
    end else if (emit) begin
      credit_ready <= credits_returned[block_partition] > 4'd1;
    end else begin
      credit_ready <= credits_returned[block_partition] != 4'd0;
    end
  end

  // Payload extraction
  logic [INDEX_BITS-1:0] payload_index;
  logic [127:0]          payload_window;
  logic [63:0]           payload_word;
  logic [63:0]           payload_mask;

  assign payload_index  = payload_position[6 +: INDEX_BITS];
  assign payload_window = {buffer_word[payload_index + 1'b1], buffer_word[payload_index]};
  assign payload_word   = 64'(payload_window >> payload_position[5:0]);
  assign payload_mask   = ~({64{1'b1}} << word_bits);

  // ==========================================================================
  // Bus register
  // ==========================================================================

  logic bus_clk;

  lsdm_clock_gate u_bus_gate (
    .clk         (dsp_clk),
    .enable      (emit),
    .test_enable (scan_en),
    .gated_clk   (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    bus_partition <= block_partition;
    bus_first     <= first;
    bus_last      <= last;
    bus_mode      <= desc_mode;
    bus_prefix    <= desc_prefix;
    bus_context   <= block_context;
    bus_data      <= payload_word & payload_mask;
  end

  always_ff @(posedge dsp_clk) begin
    if (reset) begin
      bus_valid <= 1'b0;
    end else begin
      bus_valid <= emit;
    end
  end

endmodule
