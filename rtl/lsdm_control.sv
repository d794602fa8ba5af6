// ----------------------------------------------------------------------------
// lsdm_control.sv    Control registers and table access on dsp_clk
// ----------------------------------------------------------------------------

module lsdm_control
  import lsdm_pkg::*;
(
  input  logic        dsp_clk,
  input  logic        reset,
  input  logic        reg_reset_seen,

  // Crossing from the register port
  input  logic        request,
  output logic        ack,
  input  logic        hold_write,
  input  logic [15:0] hold_addr,
  input  logic [30:0] hold_wdata,
  output logic [31:0] read_data,

  // Splitter
  output logic        ctrl_enable,
  output logic [1:0]  ctrl_mode,
  input  logic        sample,
  input  logic [1:0]  sample_mode,
  output logic        count_write,
  output logic [7:0]  count_row,
  output logic [8:0]  count_value,

  // Partitions
  output logic [PARTITIONS-1:0] cfg_req,
  output logic                  cfg_write,
  output logic                  cfg_table,
  output logic [7:0]            cfg_addr,
  output logic [63:0]           cfg_wdata,
  input  logic [PARTITIONS-1:0] cfg_done,
  input  logic [63:0]           cfg_rdata [PARTITIONS],
  input  logic [PARTITIONS-1:0] cfg_busy,
  input  logic [1:0]            cfg_parity [PARTITIONS],
  input  logic [PARTITIONS-1:0] blk_lookup,
  input  logic [1:0]            blk_lookup_mode [PARTITIONS]
);

  localparam int INFLIGHT_BITS = 4;
  localparam int FLAG_COUNT    = 5;

  // Register added in release 1.1, beside FLAGS
  localparam logic [15:0] ADDR_PARITY_SRC = 16'h0005;

  // ==========================================================================
  // Request crossing
  // ==========================================================================

  logic request_sync;
  logic request_seen;
  logic armed;

  lsdm_sync u_request_sync (
    .clk      (dsp_clk),
    .reset    (reset),
    .data_in  (request),
    .data_out (request_sync)
  );

  assign request_seen = request_sync && !reg_reset_seen;

  // After a reset the control waits for the request to drop once. A request
  // that was up when the reset came is then carried out exactly once, after
  // the register port has raised it again.
  always_ff @(posedge dsp_clk) begin
    if (reset) begin
      armed <= 1'b0;
    end else if (!request_seen) begin
      armed <= 1'b1;
    end
  end

  // ==========================================================================
  // Address decode
  // ==========================================================================

  logic       is_ctrl;
  logic       is_status;
  logic       is_flags;
  logic       is_read_part;
  logic       is_info;
  logic       is_parity_source;
  logic       is_comp;
  logic       is_interval;
  logic       comp_high;
  logic [7:0] table_row;
  logic [1:0] row_mode;

  assign is_ctrl      = hold_addr == ADDR_CTRL;
  assign is_status    = hold_addr == ADDR_STATUS;
  assign is_flags     = hold_addr == ADDR_FLAGS;
  assign is_read_part = hold_addr == ADDR_READ_PART;
  assign is_info      = hold_addr == ADDR_INFO;
  assign is_parity_source = hold_addr == ADDR_PARITY_SRC;
  assign is_comp      = hold_addr[15:9] == ADDR_COMP_BASE[15:9];
  assign is_interval  = hold_addr[15:8] == ADDR_INTV_BASE[15:8];
  assign comp_high    = hold_addr[0];
  assign table_row    = is_comp ? hold_addr[8:1] : hold_addr[7:0];
  assign row_mode     = hold_addr[8:7];

  // ==========================================================================
  // Table words
  // ==========================================================================

  logic [31:0] high_word;
  logic [31:0] interval_word;
  logic [10:0] count_sum;
  logic        counts_invalid;

  assign high_word     = {^hold_wdata[28:0], 2'b0, hold_wdata[28:0]};
  assign interval_word = {^hold_wdata[30:0], hold_wdata[30:0]};

  assign count_sum = 11'(hold_wdata[COUNT0_LSB +: COUNT_BITS])
                   + 11'(hold_wdata[COUNT1_LSB +: COUNT_BITS])
                   + 11'(hold_wdata[COUNT2_LSB +: COUNT_BITS]);

  assign counts_invalid = count_sum > 11'(CODEWORD_LENGTH);

  // ==========================================================================
  // Access sequencing
  // ==========================================================================

  logic                  start;
  logic                  table_busy;
  logic                  read_high;
  logic [PARTITIONS-1:0] pending;
  logic [PARTITIONS-1:0] pending_next;
  logic [PARTITIONS-1:0] read_select;
  logic [2:0]            read_part;
  logic [31:0]           config_word;
  logic [26:0]           staging_counts;
  logic                  staging_parity;
  logic                  staging_invalid;

  logic                  in_use_comp;
  logic                  in_use_interval;
  logic                  refuse_in_use;
  logic                  refuse_invalid;
  logic                  table_write;
  logic                  table_read;
  logic                  write_unmapped;
  logic [31:0]           register_value;

  logic [INFLIGHT_BITS-1:0] inflight [4];
  logic [3:0]               inflight_any;
  logic                     partition_busy;
  logic [FLAG_COUNT-1:0]    flags;

  assign start = armed && request_seen && !ack && !table_busy;

  for (genvar m = 0; m < 4; m++) begin : g_inflight_any
    assign inflight_any[m] = inflight[m] != '0;
  end

  assign in_use_comp     = (ctrl_enable && ctrl_mode == row_mode) || inflight_any[row_mode];
  assign in_use_interval = ctrl_enable || (inflight_any != '0) || partition_busy;

  always_comb begin
    refuse_in_use  = 1'b0;
    refuse_invalid = 1'b0;
    if (hold_write && is_comp && comp_high) begin
      refuse_in_use  = in_use_comp;
      refuse_invalid = staging_invalid || !hold_wdata[R0_LSB + WIDTH - 1];
    end else if (hold_write && is_interval) begin
      refuse_in_use = in_use_interval;
    end
  end

  assign table_write    = hold_write && ((is_comp && comp_high) || is_interval) && !refuse_in_use && !refuse_invalid;
  assign table_read     = !hold_write && (is_comp || is_interval);
  assign write_unmapped = hold_write && !(is_ctrl || is_flags || is_parity_source || is_read_part || is_comp || is_interval);

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_read_select
    assign read_select[p] = read_part == 3'(p);
  end

  assign pending_next = pending & ~cfg_done;

  always_ff @(posedge dsp_clk) begin
    if (reset) begin
      table_busy <= 1'b0;
      ack        <= 1'b0;
      cfg_req    <= '0;
      pending    <= '0;
    end else begin
      cfg_req <= '0;
      if (start) begin
        if (table_write || table_read) begin
          table_busy <= 1'b1;
          cfg_req    <= table_write ? '1 : read_select;
          pending    <= table_write ? '1 : read_select;
        end else begin
          ack <= 1'b1;
        end
      end else if (table_busy) begin
        pending <= pending_next;
        // A request withdrawn by a reg_clk reset gets no acknowledge.
        if (pending_next == '0) begin
          table_busy <= 1'b0;
          ack        <= request_seen;
        end
      end else if (ack && !request_seen) begin
        ack <= 1'b0;
      end
    end
  end

  // Access held toward the partitions
  always_ff @(posedge dsp_clk) begin
    if (reset) begin
      count_write <= 1'b0;
    end else begin
      count_write <= start && table_write && is_comp;
    end
  end

  always_ff @(posedge dsp_clk) begin
    if (start && (table_write || table_read)) begin
      cfg_write   <= hold_write;
      cfg_table   <= is_interval;
      cfg_addr    <= table_row;
      read_high   <= is_comp && comp_high;
      config_word <= is_interval ? interval_word : high_word;
    end
  end

  assign cfg_wdata   = {config_word, cfg_table ? config_word : {staging_parity, 4'b0, staging_counts}};
  assign count_row   = cfg_addr;
  assign count_value = config_word[K_LSB +: COUNT_BITS];

  // ==========================================================================
  // Control registers
  // ==========================================================================

  logic register_write;

  assign register_write = start && hold_write;

  always_ff @(posedge dsp_clk) begin
    if (reset) begin
      ctrl_enable <= 1'b0;
      ctrl_mode   <= 2'd0;
      read_part   <= 3'd0;
    end else if (register_write) begin
      if (is_ctrl) begin
        ctrl_enable <= hold_wdata[0];
        ctrl_mode   <= hold_wdata[2:1];
      end
      if (is_read_part) begin
        read_part <= hold_wdata[2:0];
      end
    end
  end

  // The staged low word has no reset. It is kept through a dsp_clk reset, as
  // the tables are, because a COMP_HIGH held through the reset is carried out
  // after it and commits the staged word.
  always_ff @(posedge dsp_clk) begin
    if (register_write && is_comp && !comp_high) begin
      staging_counts  <= hold_wdata[26:0];
      staging_parity  <= ^hold_wdata[26:0];
      staging_invalid <= counts_invalid;
    end
  end

  // ==========================================================================
  // Flags, status and in-flight counts
  // ==========================================================================

  logic [FLAG_COUNT-1:0] flag_set;
  logic [FLAG_COUNT-1:0] flag_clear;
  logic                  parity_composition;
  logic                  parity_interval;
  logic                  lookup_any;
  logic [1:0]            lookup_mode;

  always_comb begin
    parity_composition = 1'b0;
    parity_interval    = 1'b0;
    lookup_mode        = 2'd0;
    for (int p = 0; p < PARTITIONS; p++) begin
      parity_composition = parity_composition | cfg_parity[p][0];
      parity_interval    = parity_interval | cfg_parity[p][1];
      lookup_mode        = lookup_mode | (blk_lookup[p] ? blk_lookup_mode[p] : 2'd0);
    end
  end

  assign lookup_any = blk_lookup != '0;

  always_comb begin
    flag_set                       = '0;
    flag_set[FLAG_REFUSED_IN_USE]  = start && refuse_in_use;
    flag_set[FLAG_REFUSED_INVALID] = start && refuse_invalid;
    flag_set[FLAG_PARITY_COMP]     = parity_composition;
    flag_set[FLAG_PARITY_INTERVAL] = parity_interval;
    flag_set[FLAG_UNMAPPED]        = start && write_unmapped;
  end

  assign flag_clear = (register_write && is_flags) ? hold_wdata[FLAG_COUNT-1:0] : '0;

  always_ff @(posedge dsp_clk) begin
    if (reset) begin
      flags          <= '0;
      partition_busy <= 1'b0;
    end else begin
      flags          <= (flags & ~flag_clear) | flag_set;
      partition_busy <= cfg_busy != '0;
    end
  end

  // Parity source: one sticky bit for each partition and table, cleared by
  // writing 1 (a set in the same cycle wins). Bits 7:0 take each
  // partition's composition parity pulse, bits 15:8 its interval pulse.
  logic [15:0] parity_source;
  logic [15:0] parity_source_set;
  logic [15:0] parity_source_clear;

  always_comb begin
    parity_source_set = '0;
    for (int p = 0; p < PARTITIONS; p++) begin
      parity_source_set[p]     = cfg_parity[p][0];
      parity_source_set[8 + p] = cfg_parity[p][1];
    end
  end

  assign parity_source_clear = (register_write && is_parity_source) ? hold_wdata[15:0] : '0;

  always_ff @(posedge dsp_clk) begin
    if (reset) begin
      parity_source <= '0;
    end else begin
      parity_source <= (parity_source & ~parity_source_clear) | parity_source_set;
    end
  end

  // A block counts from the cycle after the splitter samples its mode until
  // the cycle after its partition reports the lookup.
  for (genvar m = 0; m < 4; m++) begin : g_inflight
    logic increment;
    logic decrement;

    assign increment = sample && sample_mode == 2'(m);
    assign decrement = lookup_any && lookup_mode == 2'(m);

    always_ff @(posedge dsp_clk) begin
      if (reset) begin
        inflight[m] <= '0;
      end else if (increment && !decrement) begin
        inflight[m] <= inflight[m] + 1'b1;
      end else if (decrement && !increment) begin
        inflight[m] <= inflight[m] - 1'b1;
      end
    end

  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  always_comb begin
    register_value = '0;
    if (is_ctrl) begin
      register_value[2:0] = {ctrl_mode, ctrl_enable};
    end
    if (is_status) begin
      register_value[4:0] = {partition_busy, inflight_any};
    end
    if (is_flags) begin
      register_value[FLAG_COUNT-1:0] = flags;
    end
    if (is_parity_source) begin
      register_value[15:0] = parity_source;
    end
    if (is_read_part) begin
      register_value[2:0] = read_part;
    end
    if (is_info) begin
      register_value[3:0]  = 4'(LANES);
      register_value[12:8] = 5'(WIDTH);
    end
  end

  logic [63:0] selected_rdata;
  logic        selected_done;

  // Only the partition that a read goes to raises cfg_done, so its done
  // pulse picks the read data. The choice then stays beside each
  // partition's pins, and the data crosses the spine once.
  always_comb begin
    selected_rdata = '0;
    for (int p = 0; p < PARTITIONS; p++) begin
      selected_rdata = selected_rdata | (cfg_done[p] ? cfg_rdata[p] : 64'd0);
    end
  end

  assign selected_done = (pending & cfg_done) != '0;

  // read_data holds from the acknowledge until the request drops, because
  // the register port samples it through the acknowledge synchronizer. It
  // has no reset: an acknowledge already in the synchronizer when a dsp_clk
  // reset starts still reaches the host, and must carry the data it was
  // sent with.
  always_ff @(posedge dsp_clk) begin
    if (start && !(table_write || table_read)) begin
      read_data <= register_value;
    end else if (table_busy && !cfg_write && selected_done) begin
      read_data <= read_high ? selected_rdata[63:32] : selected_rdata[31:0];
    end
  end

endmodule
