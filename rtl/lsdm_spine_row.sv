// ----------------------------------------------------------------------------
// lsdm_spine_row.sv    Spine midpoint registers for one partition row
// ----------------------------------------------------------------------------

module lsdm_spine_row
  import lsdm_pkg::*;
#(
  parameter int ROW = 0
) (
  input  logic                    dsp_clk,
  input  logic                    reset,
  input  logic                    scan_en,

  // Block bus from the splitter
  input  logic                    bus_valid,
  input  logic [2:0]              bus_partition,
  input  logic                    bus_first,
  input  logic                    bus_last,
  input  logic [1:0]              bus_mode,
  input  logic [5:0]              bus_prefix,
  input  logic [CONTEXT_BITS-1:0] bus_context,
  input  logic [63:0]             bus_data,

  // Block bus to the row
  output logic [3:0]              blk_valid,
  output logic                    blk_first,
  output logic                    blk_last,
  output logic [1:0]              blk_mode,
  output logic [5:0]              blk_prefix,
  output logic [CONTEXT_BITS-1:0] blk_context,
  output logic [63:0]             blk_data,

  // Block credits
  input  logic [3:0]              blk_word_credit,
  input  logic [3:0]              blk_slot_credit,
  output logic [3:0]              word_credit,
  output logic [3:0]              slot_credit,

  // Output words and credits
  input  logic [3:0]              credit,
  output logic [3:0]              amp_credit,
  input  logic [3:0]              amp_valid,
  input  logic [63:0]             amp_data [4],
  output logic                    row_valid,
  output logic [63:0]             row_data
);

  // ==========================================================================
  // Block bus
  // ==========================================================================

  logic row_hit;
  logic bus_clk;

  assign row_hit = bus_valid && bus_partition[2] == 1'(ROW);

  lsdm_clock_gate u_bus_gate (
    .clk         (dsp_clk),
    .enable      (row_hit),
    .test_enable (scan_en),
    .gated_clk   (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    blk_first   <= bus_first;
    blk_last    <= bus_last;
    blk_mode    <= bus_mode;
    blk_prefix  <= bus_prefix;
    blk_context <= bus_context;
    blk_data    <= bus_data;
  end

  for (genvar i = 0; i < 4; i++) begin : g_valid
    always_ff @(posedge dsp_clk) begin
      if (reset) begin
        blk_valid[i] <= 1'b0;
      end else begin
        blk_valid[i] <= row_hit && bus_partition[1:0] == 2'(i);
      end
    end
  end

  // ==========================================================================
  // Credits
  // ==========================================================================

  always_ff @(posedge dsp_clk) begin
    if (reset) begin
      word_credit <= '0;
      slot_credit <= '0;
      amp_credit  <= '0;
    end else begin
      word_credit <= blk_word_credit;
      slot_credit <= blk_slot_credit;
      amp_credit  <= credit;
    end
  end

  // ==========================================================================
  // Output words
  // ==========================================================================

  // Output credits go out in order, so at most one partition of the row
  // sends in a cycle and an AND-OR selects it.
  logic        row_any;
  logic [63:0] row_select;
  logic        row_clk;

  always_comb begin
    row_select = '0;
    for (int i = 0; i < 4; i++) begin
      row_select = row_select | (amp_data[i] & {64{amp_valid[i]}});
    end
  end

  assign row_any = amp_valid != '0;

  lsdm_clock_gate u_row_gate (
    .clk         (dsp_clk),
    .enable      (row_any),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_data <= row_select;
  end

  always_ff @(posedge dsp_clk) begin
    if (reset) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= row_any;
    end
  end

endmodule
