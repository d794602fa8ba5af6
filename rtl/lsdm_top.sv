// ----------------------------------------------------------------------------
// lsdm_top.sv    Lumpsucker-DM block top
// ----------------------------------------------------------------------------

module lsdm_top
  import lsdm_pkg::*;
(
  // West edge
  input  logic [63:0]            fec_data,
  input  logic                   fec_valid,
  output logic                   fec_ready,

  // East edge
  output logic [63:0]            map_data,
  output logic                   map_valid,
  input  logic                   map_ready,

  // South edge
  input  logic                   reg_req,
  input  logic                   reg_write,
  input  logic [15:0]            reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata,
  input  logic                   dsp_clk,
  input  logic                   reg_clk,
  input  logic                   dsp_rst_n,
  input  logic                   reg_rst_n,
  input  logic                   scan_en,
  // The top's own chains are stitched in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int ROW_PARTITIONS = PARTITIONS / 2;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic splitter_reset;
  logic control_reset;
  logic spine_reset;
  logic assembler_reset;
  logic north_rst_n;
  logic south_rst_n;
  logic reg_reset_seen;
  logic reg_reset;
  logic dsp_reset_seen;

  lsdm_reset u_reset (
    .dsp_clk         (dsp_clk),
    .reg_clk         (reg_clk),
    .dsp_rst_n       (dsp_rst_n),
    .reg_rst_n       (reg_rst_n),
    .splitter_reset  (splitter_reset),
    .control_reset   (control_reset),
    .spine_reset     (spine_reset),
    .assembler_reset (assembler_reset),
    .north_rst_n     (north_rst_n),
    .south_rst_n     (south_rst_n),
    .reg_reset_seen  (reg_reset_seen),
    .reg_reset       (reg_reset),
    .dsp_reset_seen  (dsp_reset_seen)
  );

  // ==========================================================================
  // Register port and control
  // ==========================================================================

  logic        request;
  logic        ack;
  logic        hold_write;
  logic [15:0] hold_addr;
  logic [30:0] hold_wdata;
  logic [31:0] read_data;

  lsdm_reg_port u_reg_port (
    .reg_clk        (reg_clk),
    .reset          (reg_reset),
    .dsp_reset_seen (dsp_reset_seen),
    .scan_en        (scan_en),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .request        (request),
    .ack            (ack),
    .hold_write     (hold_write),
    .hold_addr      (hold_addr),
    .hold_wdata     (hold_wdata),
    .read_data      (read_data)
  );

  logic                    ctrl_enable;
  logic [1:0]              ctrl_mode;
  logic                    sample;
  logic [1:0]              sample_mode;
  logic                    count_write;
  logic [7:0]              count_row;
  logic [COUNT_BITS-1:0]   count_value;

  logic [PARTITIONS-1:0]   cfg_req;
  logic                    cfg_write;
  logic                    cfg_table;
  logic [7:0]              cfg_addr;
  logic [63:0]             cfg_wdata;
  logic [PARTITIONS-1:0]   cfg_done;
  logic [63:0]             cfg_rdata [PARTITIONS];
  logic [PARTITIONS-1:0]   cfg_busy;
  logic [1:0]              cfg_parity [PARTITIONS];
  logic [PARTITIONS-1:0]   blk_lookup;
  logic [1:0]              blk_lookup_mode [PARTITIONS];

  lsdm_control u_control (
    .dsp_clk         (dsp_clk),
    .reset           (control_reset),
    .reg_reset_seen  (reg_reset_seen),
    .request         (request),
    .ack             (ack),
    .hold_write      (hold_write),
    .hold_addr       (hold_addr),
    .hold_wdata      (hold_wdata),
    .read_data       (read_data),
    .ctrl_enable     (ctrl_enable),
    .ctrl_mode       (ctrl_mode),
    .sample          (sample),
    .sample_mode     (sample_mode),
    .count_write     (count_write),
    .count_row       (count_row),
    .count_value     (count_value),
    .cfg_req         (cfg_req),
    .cfg_write       (cfg_write),
    .cfg_table       (cfg_table),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_done        (cfg_done),
    .cfg_rdata       (cfg_rdata),
    .cfg_busy        (cfg_busy),
    .cfg_parity      (cfg_parity),
    .blk_lookup      (blk_lookup),
    .blk_lookup_mode (blk_lookup_mode)
  );

  // ==========================================================================
  // Splitter
  // ==========================================================================

  logic                    bus_valid;
  logic [2:0]              bus_partition;
  logic                    bus_first;
  logic                    bus_last;
  logic [1:0]              bus_mode;
  logic [5:0]              bus_prefix;
  logic [CONTEXT_BITS-1:0] bus_context;
  logic [63:0]             bus_data;
  logic [PARTITIONS-1:0]   word_credit;
  logic [PARTITIONS-1:0]   slot_credit;

  lsdm_splitter u_splitter (
    .dsp_clk       (dsp_clk),
    .reset         (splitter_reset),
    .scan_en       (scan_en),
    .fec_data      (fec_data),
    .fec_valid     (fec_valid),
    .fec_ready     (fec_ready),
    .ctrl_enable   (ctrl_enable),
    .ctrl_mode     (ctrl_mode),
    .sample        (sample),
    .sample_mode   (sample_mode),
    .count_write   (count_write),
    .count_row     (count_row),
    .count_value   (count_value),
    .word_credit   (word_credit),
    .slot_credit   (slot_credit),
    .bus_valid     (bus_valid),
    .bus_partition (bus_partition),
    .bus_first     (bus_first),
    .bus_last      (bus_last),
    .bus_mode      (bus_mode),
    .bus_prefix    (bus_prefix),
    .bus_context   (bus_context),
    .bus_data      (bus_data)
  );

  // ==========================================================================
  // Spine rows and partitions
  // ==========================================================================

  // Row 0 is the north row (partitions 0 to 3), row 1 the south row.
  logic [PARTITIONS-1:0]   part_rst_n;
  logic [PARTITIONS-1:0]   blk_valid;
  logic                    blk_first [2];
  logic                    blk_last [2];
  logic [1:0]              blk_mode [2];
  logic [5:0]              blk_prefix [2];
  logic [CONTEXT_BITS-1:0] blk_context [2];
  logic [63:0]             blk_data [2];
  logic [PARTITIONS-1:0]   blk_word_credit;
  logic [PARTITIONS-1:0]   blk_slot_credit;
  logic [PARTITIONS-1:0]   credit;
  logic [PARTITIONS-1:0]   amp_credit;
  logic [PARTITIONS-1:0]   amp_valid;
  logic [63:0]             amp_data [PARTITIONS];
  logic                    row_valid [2];
  logic [63:0]             row_data [2];

  assign part_rst_n = {{ROW_PARTITIONS{south_rst_n}}, {ROW_PARTITIONS{north_rst_n}}};

  for (genvar r = 0; r < 2; r++) begin : g_row
    localparam int BASE = r * ROW_PARTITIONS;

    lsdm_spine_row #(
      .ROW (r)
    ) u_spine (
      .dsp_clk         (dsp_clk),
      .reset           (spine_reset),
      .scan_en         (scan_en),
      .bus_valid       (bus_valid),
      .bus_partition   (bus_partition),
      .bus_first       (bus_first),
      .bus_last        (bus_last),
      .bus_mode        (bus_mode),
      .bus_prefix      (bus_prefix),
      .bus_context     (bus_context),
      .bus_data        (bus_data),
      .blk_valid       (blk_valid[BASE +: ROW_PARTITIONS]),
      .blk_first       (blk_first[r]),
      .blk_last        (blk_last[r]),
      .blk_mode        (blk_mode[r]),
      .blk_prefix      (blk_prefix[r]),
      .blk_context     (blk_context[r]),
      .blk_data        (blk_data[r]),
      .blk_word_credit (blk_word_credit[BASE +: ROW_PARTITIONS]),
      .blk_slot_credit (blk_slot_credit[BASE +: ROW_PARTITIONS]),
      .word_credit     (word_credit[BASE +: ROW_PARTITIONS]),
      .slot_credit     (slot_credit[BASE +: ROW_PARTITIONS]),
      .credit          (credit[BASE +: ROW_PARTITIONS]),
      .amp_credit      (amp_credit[BASE +: ROW_PARTITIONS]),
      .amp_valid       (amp_valid[BASE +: ROW_PARTITIONS]),
      .amp_data        (amp_data[BASE +: ROW_PARTITIONS]),
      .row_valid       (row_valid[r]),
      .row_data        (row_data[r])
    );
  end

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_part
    localparam int ROW = p / ROW_PARTITIONS;

    lsdm_part u_part (
      .dsp_clk         (dsp_clk),
      .dsp_rst_n       (part_rst_n[p]),
      .blk_valid       (blk_valid[p]),
      .blk_first       (blk_first[ROW]),
      .blk_last        (blk_last[ROW]),
      .blk_mode        (blk_mode[ROW]),
      .blk_prefix      (blk_prefix[ROW]),
      .blk_context     (blk_context[ROW]),
      .blk_data        (blk_data[ROW]),
      .blk_word_credit (blk_word_credit[p]),
      .blk_slot_credit (blk_slot_credit[p]),
      .blk_lookup      (blk_lookup[p]),
      .blk_lookup_mode (blk_lookup_mode[p]),
      .amp_valid       (amp_valid[p]),
      .amp_data        (amp_data[p]),
      .amp_credit      (amp_credit[p]),
      .cfg_req         (cfg_req[p]),
      .cfg_write       (cfg_write),
      .cfg_table       (cfg_table),
      .cfg_addr        (cfg_addr),
      .cfg_wdata       (cfg_wdata),
      .cfg_done        (cfg_done[p]),
      .cfg_rdata       (cfg_rdata[p]),
      .cfg_busy        (cfg_busy[p]),
      .cfg_parity      (cfg_parity[p]),
      .scan_en         (scan_en),
      .scan_in         (scan_in[p * PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
      .scan_out        (scan_out[p * PART_SCAN_CHAINS +: PART_SCAN_CHAINS])
    );
  end

  // ==========================================================================
  // Assembler
  // ==========================================================================

  lsdm_assembler u_assembler (
    .dsp_clk     (dsp_clk),
    .reset       (assembler_reset),
    .scan_en     (scan_en),
    .north_valid (row_valid[0]),
    .north_data  (row_data[0]),
    .south_valid (row_valid[1]),
    .south_data  (row_data[1]),
    .credit      (credit),
    .map_data    (map_data),
    .map_valid   (map_valid),
    .map_ready   (map_ready)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // The top's own chains are stitched in the layout, so their outputs stay
  // at zero in the RTL.
  localparam int TOP_CHAIN_BASE = PARTITIONS * PART_SCAN_CHAINS;

  assign scan_out[TOP_CHAIN_BASE +: TOP_SCAN_CHAINS] = '0;

endmodule
