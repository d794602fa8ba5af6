// ----------------------------------------------------------------------------
// lsdm_lookup.sv    Composition table, lookup and pending slots
// ----------------------------------------------------------------------------

module lsdm_lookup
  import lsdm_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    reset,
  input  logic                                    scan_en,
  input  logic                                    lookup_valid,
  input  logic [1:0]                              lookup_mode,
  input  logic [5:0]                              lookup_prefix,
  input  logic [CONTEXT_BITS-1:0]                 lookup_context,
  input  logic                                    group_start,
  input  logic                                    config_request,
  input  logic                                    config_write,
  input  logic [7:0]                              config_address,
  input  logic [31:0]                             config_low_data,
  input  logic [31:0]                             config_high_data,
  output logic                                    config_grant,
  output logic [63:0]                             table_read_data,
  output logic [CONTEXTS-1:0][WIDTH-1:0]          slot_interval,
  output logic [CONTEXTS-1:0][3*COUNT_BITS-1:0]   slot_sums,
  output logic [CONTEXTS-1:0][3:0]                slot_words,
  output logic                                    slots_ready,
  output logic                                    loaded,
  output logic [1:0]                              loaded_mode,
  output logic                                    parity_error,
  output logic                                    busy
);

  // ==========================================================================
  // Table banks
  // ==========================================================================

  // A lookup always takes the banks. A register access waits for a cycle
  // without one, so the lookup latency never changes.
  logic        table_enable;
  logic        table_write;
  logic [7:0]  table_address;
  logic [31:0] low_read_data;
  logic [31:0] high_read_data;

  assign config_grant  = config_request && !lookup_valid;
  assign table_enable  = lookup_valid || config_grant;
  assign table_write   = config_grant && config_write;
  assign table_address = lookup_valid ? {lookup_mode, lookup_prefix} : config_address;

  lsdm_sram_256x32 u_low (
    .clk        (clk),
    .enable     (table_enable),
    .write      (table_write),
    .address    (table_address),
    .write_data (config_low_data),
    .read_data  (low_read_data)
  );

  lsdm_sram_256x32 u_high (
    .clk        (clk),
    .enable     (table_enable),
    .write      (table_write),
    .address    (table_address),
    .write_data (config_high_data),
    .read_data  (high_read_data)
  );

  assign table_read_data = {high_read_data, low_read_data};

  // ==========================================================================
  // Lookup pipeline
  // ==========================================================================

  // Read cycle
  logic                     read_valid;
  logic [1:0]               read_mode;
  logic [CONTEXT_BITS-1:0]  read_context;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_mode    <= lookup_mode;
    read_context <= lookup_context;
  end

  // Output register
  logic                     entry_valid;
  logic [1:0]               entry_mode;
  logic [CONTEXT_BITS-1:0]  entry_context;
  logic [31:0]              entry_low;
  logic [31:0]              entry_high;

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      entry_mode    <= read_mode;
      entry_context <= read_context;
      entry_low     <= low_read_data;
      entry_high    <= high_read_data;
    end
  end

  // Slot contents
  // The counts are kept as running sums, and the payload length as the
  // number of words that the block occupies in the bit store.
  logic [COUNT_BITS-1:0]    count0;
  logic [COUNT_BITS-1:0]    count1;
  logic [COUNT_BITS-1:0]    count2;
  logic [COUNT_BITS-1:0]    payload_bits;
  logic [3*COUNT_BITS-1:0]  entry_sums;
  logic [3:0]               entry_words;
  logic [WIDTH-1:0]         entry_interval;

  assign count0          = entry_low[COUNT0_LSB +: COUNT_BITS];
  assign count1          = entry_low[COUNT1_LSB +: COUNT_BITS];
  assign count2          = entry_low[COUNT2_LSB +: COUNT_BITS];
  assign payload_bits    = entry_high[K_LSB +: COUNT_BITS];
  assign entry_interval  = entry_high[R0_LSB +: WIDTH];

  assign entry_sums[0 +: COUNT_BITS]            = count0;
  assign entry_sums[COUNT_BITS +: COUNT_BITS]   = count0 + count1;
  assign entry_sums[2*COUNT_BITS +: COUNT_BITS] = count0 + count1 + count2;

  // A block of no payload bits still sends one word
  assign entry_words = (payload_bits == '0) ? 4'd1 : 4'(({1'b0, payload_bits} + 10'd63) >> 6);

  // ==========================================================================
  // Pending slots
  // ==========================================================================

  logic [CONTEXTS-1:0] slot_valid;

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_slot
    logic                    slot_write;
    logic                    slot_clock;
    logic [WIDTH-1:0]        interval;
    logic [3*COUNT_BITS-1:0] sums;
    logic [3:0]              words;

    assign slot_write = entry_valid && (entry_context == CONTEXT_BITS'(c));

    lsdm_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_write),
      .test_enable (scan_en),
      .gated_clk   (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      interval <= entry_interval;
      sums     <= entry_sums;
      words    <= entry_words;
    end

    assign slot_interval[c] = interval;
    assign slot_sums[c]     = sums;
    assign slot_words[c]    = words;

    always_ff @(posedge clk) begin
      if (reset) begin
        slot_valid[c] <= 1'b0;
      end else if (slot_write) begin
        slot_valid[c] <= 1'b1;
      end else if (group_start) begin
        slot_valid[c] <= 1'b0;
      end
    end
  end

  assign slots_ready = &slot_valid;

  // ==========================================================================
  // Load report and parity
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      loaded       <= 1'b0;
      parity_error <= 1'b0;
    end else begin
      loaded       <= entry_valid;
      parity_error <= entry_valid && ((^entry_low) || (^entry_high));
    end
  end

  always_ff @(posedge clk) begin
    if (entry_valid) begin
      loaded_mode <= entry_mode;
    end
  end

  assign busy = read_valid || entry_valid || (|slot_valid);

endmodule
