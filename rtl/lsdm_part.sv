// ----------------------------------------------------------------------------
// lsdm_part.sv    Distribution matcher partition
// ----------------------------------------------------------------------------

module lsdm_part
  import lsdm_pkg::*;
(
  input  logic                         dsp_clk,
  input  logic                         dsp_rst_n,
  input  logic                         blk_valid,
  input  logic                         blk_first,
  input  logic                         blk_last,
  input  logic [1:0]                   blk_mode,
  input  logic [5:0]                   blk_prefix,
  input  logic [CONTEXT_BITS-1:0]      blk_context,
  input  logic [63:0]                  blk_data,
  output logic                         blk_word_credit,
  output logic                         blk_slot_credit,
  output logic                         blk_lookup,
  output logic [1:0]                   blk_lookup_mode,
  output logic                         amp_valid,
  output logic [63:0]                  amp_data,
  input  logic                         amp_credit,
  input  logic                         cfg_req,
  input  logic                         cfg_write,
  input  logic                         cfg_table,
  input  logic [7:0]                   cfg_addr,
  // Whole table words, parity bits formed by the top
  input  logic [63:0]                  cfg_wdata,
  output logic                         cfg_done,
  output logic [63:0]                  cfg_rdata,
  output logic                         cfg_busy,
  output logic [1:0]                   cfg_parity,
  input  logic                         scan_en,
  // The chains are stitched in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [PART_SCAN_CHAINS-1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [PART_SCAN_CHAINS-1:0]  scan_out
);

  assign scan_out = '0;

  // ==========================================================================
  // Reset and input registers
  // ==========================================================================

  logic reset_n;
  logic reset;

  always_ff @(posedge dsp_clk) begin
    reset_n <= dsp_rst_n;
  end

  assign reset = !reset_n;

  // Block words
  logic                     in_valid;
  logic                     in_first;
  logic                     in_last;
  logic [1:0]               in_mode;
  logic [5:0]               in_prefix;
  logic [CONTEXT_BITS-1:0]  in_context;
  logic [63:0]              in_data;

  always_ff @(posedge dsp_clk) begin
    if (reset) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= blk_valid;
    end
  end

  always_ff @(posedge dsp_clk) begin
    in_first   <= blk_first;
    in_last    <= blk_last;
    in_mode    <= blk_mode;
    in_prefix  <= blk_prefix;
    in_context <= blk_context;
    in_data    <= blk_data;
  end

  // Output credits
  logic credit;

  always_ff @(posedge dsp_clk) begin
    if (reset) begin
      credit <= 1'b0;
    end else begin
      credit <= amp_credit;
    end
  end

  // Table access request
  // The fields are held at the port until cfg_done, so their registered
  // copies stay valid for the whole access.
  logic        config_start;
  logic        config_write;
  logic        config_table;
  logic [7:0]  config_address;
  logic [31:0] config_low_data;
  logic [31:0] config_high_data;

  always_ff @(posedge dsp_clk) begin
    if (reset) begin
      config_start <= 1'b0;
    end else begin
      config_start <= cfg_req;
    end
  end

  always_ff @(posedge dsp_clk) begin
    config_write      <= cfg_write;
    config_table      <= cfg_table;
    config_address    <= cfg_addr;
    config_low_data   <= cfg_wdata[31:0];
    config_high_data  <= cfg_wdata[63:32];
  end

  // ==========================================================================
  // Table access
  // ==========================================================================

  logic        config_pending;
  logic        composition_grant;
  logic        interval_grant;
  logic        config_grant;
  logic        config_data_cycle;
  logic [63:0] composition_read_data;
  logic [31:0] interval_read_data;

  assign config_grant = composition_grant || interval_grant;

  always_ff @(posedge dsp_clk) begin
    if (reset) begin
      config_pending    <= 1'b0;
      config_data_cycle <= 1'b0;
      cfg_done          <= 1'b0;
    end else begin
      config_pending    <= (config_pending || config_start) && !config_grant;
      config_data_cycle <= config_grant;
      cfg_done          <= config_data_cycle;
    end
  end

  always_ff @(posedge dsp_clk) begin
    if (config_data_cycle && !config_write) begin
      cfg_rdata <= config_table ? {32'h0, interval_read_data} : composition_read_data;
    end
  end

  // ==========================================================================
  // Lookup and pending slots
  // ==========================================================================

  logic [CONTEXTS-1:0][WIDTH-1:0]         slot_interval;
  logic [CONTEXTS-1:0][3*COUNT_BITS-1:0]  slot_sums;
  logic [CONTEXTS-1:0][3:0]               slot_words;
  logic                                   slots_ready;
  logic                                   composition_parity;
  logic                                   lookup_busy;
  logic                                   group_start;

  lsdm_lookup u_lookup (
    .clk               (dsp_clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .lookup_valid      (in_valid && in_first),
    .lookup_mode       (in_mode),
    .lookup_prefix     (in_prefix),
    .lookup_context    (in_context),
    .group_start       (group_start),
    .config_request    (config_pending && !config_table),
    .config_write      (config_write),
    .config_address    (config_address),
    .config_low_data   (config_low_data),
    .config_high_data  (config_high_data),
    .config_grant      (composition_grant),
    .table_read_data   (composition_read_data),
    .slot_interval     (slot_interval),
    .slot_sums         (slot_sums),
    .slot_words        (slot_words),
    .slots_ready       (slots_ready),
    .loaded            (blk_lookup),
    .loaded_mode       (blk_lookup_mode),
    .parity_error      (composition_parity),
    .busy              (lookup_busy)
  );

  // ==========================================================================
  // Input buffer and bit stores
  // ==========================================================================

  logic                     store_write;
  logic                     store_write_last;
  logic [CONTEXT_BITS-1:0]  store_context;
  logic [63:0]              store_data;
  logic [CONTEXTS-1:0]      store_space;
  logic [CONTEXTS-1:0]      store_complete;
  logic [CONTEXTS-1:0]      store_busy;
  logic [CONTEXTS-1:0][63:0] head_word;
  logic [CONTEXTS-1:0][3:0] free_count;
  logic                     buffer_busy;

  lsdm_part_input_buffer u_buffer (
    .clk          (dsp_clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .push         (in_valid),
    .push_last    (in_last),
    .push_context (in_context),
    .push_data    (in_data),
    .space        (store_space),
    .pop          (store_write),
    .pop_last     (store_write_last),
    .pop_context  (store_context),
    .pop_data     (store_data),
    .word_credit  (blk_word_credit),
    .busy         (buffer_busy)
  );

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_store
    lsdm_bit_store u_store (
      .clk         (dsp_clk),
      .reset       (reset),
      .scan_en     (scan_en),
      .write       (store_write && (store_context == CONTEXT_BITS'(c))),
      .write_last  (store_write_last),
      .write_data  (store_data),
      .free_count  (free_count[c]),
      .group_start (group_start),
      .head_word   (head_word[c]),
      .space       (store_space[c]),
      .complete    (store_complete[c]),
      .busy        (store_busy[c])
    );
  end

  // ==========================================================================
  // Step control and lanes
  // ==========================================================================

  logic [1:0]               tick;
  logic                     active;
  logic                     first_step;
  logic                     last_step;
  logic [COUNT_BITS-1:0]    remaining;
  logic                     recip_load;
  logic                     load;
  logic                     word_end;
  logic [2:0]               word_index;
  logic                     group_end;
  logic                     step_busy;
  logic                     interval_parity;
  logic                     bank_ready;

  lsdm_step u_step (
    .clk               (dsp_clk),
    .reset             (reset),
    .slots_ready       (slots_ready),
    .words_ready       (&store_complete),
    .bank_ready        (bank_ready),
    .config_request    (config_pending && config_table),
    .config_write      (config_write),
    .config_address    (config_address),
    .config_write_data (config_low_data),
    .config_grant      (interval_grant),
    .table_read_data   (interval_read_data),
    .tick              (tick),
    .active            (active),
    .first_step        (first_step),
    .last_step         (last_step),
    .remaining         (remaining),
    .recip_load        (recip_load),
    .load              (load),
    .group_start       (group_start),
    .word_end          (word_end),
    .word_index        (word_index),
    .group_end         (group_end),
    .busy              (step_busy),
    .parity_error      (interval_parity)
  );

  // Context c runs in lane c / 4, ring slot c % 4
  logic [LANES-1:0][1:0] amplitude;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [3:0] lane_free;

    lsdm_lane u_lane (
      .clk           (dsp_clk),
      .tick          (tick),
      .active        (active),
      .first_step    (first_step),
      .last_step     (last_step),
      .remaining     (remaining),
      .recip_load    (recip_load),
      .recip_data    (interval_read_data[RECIP_BITS-1:0]),
      .load          (load),
      .load_interval (slot_interval[4*l +: 4]),
      .load_sums     (slot_sums[4*l +: 4]),
      .load_words    (slot_words[4*l +: 4]),
      .head_word     (head_word[4*l +: 4]),
      .amplitude     (amplitude[l]),
      .free_count    (lane_free)
    );

    for (genvar s = 0; s < 4; s++) begin : g_slot
      assign free_count[4*l+s] = (tick == 2'(s)) ? lane_free : 4'd0;
    end
  end

  // ==========================================================================
  // Gather, reorder and output
  // ==========================================================================

  logic        queue_write;
  logic [6:0]  queue_address;
  logic [63:0] queue_data;
  logic        queue_last;
  logic        gather_busy;
  logic        reorder_busy;

  lsdm_gather u_gather (
    .clk           (dsp_clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .tick          (tick),
    .amplitude     (amplitude),
    .word_end      (word_end),
    .word_index    (word_index),
    .group_end     (group_end),
    .write_valid   (queue_write),
    .write_address (queue_address),
    .write_data    (queue_data),
    .write_last    (queue_last),
    .busy          (gather_busy)
  );

  lsdm_reorder u_reorder (
    .clk           (dsp_clk),
    .reset         (reset),
    .write_valid   (queue_write),
    .write_address (queue_address),
    .write_data    (queue_data),
    .write_last    (queue_last),
    .group_start   (group_start),
    .credit        (credit),
    .bank_ready    (bank_ready),
    .amp_valid     (amp_valid),
    .amp_data      (amp_data),
    .busy          (reorder_busy)
  );

  // ==========================================================================
  // Status outputs
  // ==========================================================================

  assign cfg_parity = {interval_parity, composition_parity};

  always_ff @(posedge dsp_clk) begin
    if (reset) begin
      blk_slot_credit <= 1'b0;
      cfg_busy        <= 1'b0;
    end else begin
      blk_slot_credit <= group_start;
      cfg_busy        <= in_valid || lookup_busy || buffer_busy || (|store_busy)
                         || step_busy || gather_busy || reorder_busy;
    end
  end

endmodule
