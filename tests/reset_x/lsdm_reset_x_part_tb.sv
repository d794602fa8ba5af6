// ----------------------------------------------------------------------------
// lsdm_reset_x_part_tb.sv    Partition control outputs after reset from X
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module lsdm_reset_x_part_tb;

  localparam realtime DSP_HALF_PERIOD = 0.4705;
  localparam realtime RESET_LENGTH    = 32.0;
  localparam int      CHECK_CYCLES    = 64;
  localparam int      CONTROLS        = 7;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        dsp_clk     = 1'b0;
  logic        dsp_rst_n   = 1'b0;
  logic        blk_valid   = 1'b0;
  logic        blk_first   = 1'b0;
  logic        blk_last    = 1'b0;
  logic [1:0]  blk_mode    = '0;
  logic [5:0]  blk_prefix  = '0;
  logic [3:0]  blk_context = '0;
  logic [63:0] blk_data    = '0;
  logic        amp_credit  = 1'b0;
  logic        cfg_req     = 1'b0;
  logic        cfg_write   = 1'b0;
  logic        cfg_table   = 1'b0;
  logic [7:0]  cfg_addr    = '0;
  logic [63:0] cfg_wdata   = '0;
  logic        scan_en     = 1'b0;
  logic [11:0] scan_in     = '0;

  wire         blk_word_credit;
  wire         blk_slot_credit;
  wire         blk_lookup;
  wire  [1:0]  blk_lookup_mode;
  wire         amp_valid;
  wire  [63:0] amp_data;
  wire         cfg_done;
  wire  [63:0] cfg_rdata;
  wire         cfg_busy;
  wire  [1:0]  cfg_parity;
  wire  [11:0] scan_out;

  lsdm_part dut (
    .dsp_clk         (dsp_clk),
    .dsp_rst_n       (dsp_rst_n),
    .blk_valid       (blk_valid),
    .blk_first       (blk_first),
    .blk_last        (blk_last),
    .blk_mode        (blk_mode),
    .blk_prefix      (blk_prefix),
    .blk_context     (blk_context),
    .blk_data        (blk_data),
    .blk_word_credit (blk_word_credit),
    .blk_slot_credit (blk_slot_credit),
    .blk_lookup      (blk_lookup),
    .blk_lookup_mode (blk_lookup_mode),
    .amp_valid       (amp_valid),
    .amp_data        (amp_data),
    .amp_credit      (amp_credit),
    .cfg_req         (cfg_req),
    .cfg_write       (cfg_write),
    .cfg_table       (cfg_table),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_done        (cfg_done),
    .cfg_rdata       (cfg_rdata),
    .cfg_busy        (cfg_busy),
    .cfg_parity      (cfg_parity),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  always #(DSP_HALF_PERIOD) dsp_clk = !dsp_clk;

  // ==========================================================================
  // Unknown control outputs
  // ==========================================================================

  string names [CONTROLS] = '{"blk_word_credit", "blk_slot_credit", "blk_lookup",
                              "amp_valid", "cfg_done", "cfg_busy", "cfg_parity"};
  int    bad_cycles  [CONTROLS];
  int    first_cycle [CONTROLS];
  string first_value [CONTROLS];

  task automatic note(input int index, input logic unknown, input string value, input int cycle);
    if (unknown) begin
      if (bad_cycles[index] == 0) begin
        first_cycle[index] = cycle;
        first_value[index] = value;
      end
      bad_cycles[index]++;
    end
  endtask

  // Each edge sees the outputs as the previous cycle left them
  task automatic sample(input int cycle);
    note(0, $isunknown(blk_word_credit), $sformatf("%b", blk_word_credit), cycle);
    note(1, $isunknown(blk_slot_credit), $sformatf("%b", blk_slot_credit), cycle);
    note(2, $isunknown(blk_lookup),      $sformatf("%b", blk_lookup),      cycle);
    note(3, $isunknown(amp_valid),       $sformatf("%b", amp_valid),       cycle);
    note(4, $isunknown(cfg_done),        $sformatf("%b", cfg_done),        cycle);
    note(5, $isunknown(cfg_busy),        $sformatf("%b", cfg_busy),        cycle);
    note(6, $isunknown(cfg_parity),      $sformatf("%b", cfg_parity),      cycle);
  endtask

  // ==========================================================================
  // Reset and checks
  // ==========================================================================

  initial begin
    int failures;

    #(RESET_LENGTH);
    dsp_rst_n = 1'b1;

    for (int cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
      @(posedge dsp_clk);
      sample(cycle);
    end

    failures = 0;
    for (int i = 0; i < CONTROLS; i++) begin
      if (bad_cycles[i] != 0) begin
        failures++;
        $display("RESET_X FAIL %s dsp_clk cycle %0d value %s, unknown in %0d of %0d cycles",
                 names[i], first_cycle[i], first_value[i], bad_cycles[i], CHECK_CYCLES);
      end
    end

    $display("RESET_X DATA blk_lookup_mode %b", blk_lookup_mode);
    $display("RESET_X DATA amp_data %h", amp_data);
    $display("RESET_X DATA cfg_rdata %h", cfg_rdata);
    $display("RESET_X DATA scan_out %b", scan_out);
    $display("RESET_X DONE %0d of %0d control outputs unknown", failures, CONTROLS);
    $finish;
  end

endmodule
