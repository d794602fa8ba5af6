// ----------------------------------------------------------------------------
// lsdm_reset_x_top_tb.sv    Top control outputs after reset from X
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module lsdm_reset_x_top_tb;

  localparam realtime DSP_HALF_PERIOD = 0.4705;
  localparam realtime REG_HALF_PERIOD = 4.0;
  localparam realtime RESET_LENGTH    = 32.0;
  localparam int      DSP_CYCLES      = 64;
  localparam int      REG_CYCLES      = 8;
  localparam int      CONTROLS        = 3;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         dsp_clk   = 1'b0;
  logic         reg_clk   = 1'b0;
  logic         dsp_rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic [63:0]  fec_data  = '0;
  logic         fec_valid = 1'b0;
  logic         map_ready = 1'b1;
  logic         reg_req   = 1'b0;
  logic         reg_write = 1'b0;
  logic [15:0]  reg_addr  = '0;
  logic [31:0]  reg_wdata = '0;
  logic         scan_en   = 1'b0;
  logic [99:0]  scan_in   = '0;

  wire          fec_ready;
  wire  [63:0]  map_data;
  wire          map_valid;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  wire  [99:0]  scan_out;

  lsdm_top dut (
    .fec_data  (fec_data),
    .fec_valid (fec_valid),
    .fec_ready (fec_ready),
    .map_data  (map_data),
    .map_valid (map_valid),
    .map_ready (map_ready),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .dsp_clk   (dsp_clk),
    .reg_clk   (reg_clk),
    .dsp_rst_n (dsp_rst_n),
    .reg_rst_n (reg_rst_n),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #(DSP_HALF_PERIOD) dsp_clk = !dsp_clk;
  always #(REG_HALF_PERIOD) reg_clk = !reg_clk;

  // ==========================================================================
  // Unknown control outputs
  // ==========================================================================

  string names  [CONTROLS] = '{"fec_ready", "map_valid", "reg_ack"};
  string clocks [CONTROLS] = '{"dsp_clk", "dsp_clk", "reg_clk"};
  int    cycles [CONTROLS] = '{DSP_CYCLES, DSP_CYCLES, REG_CYCLES};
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

  // ==========================================================================
  // Reset and checks
  // ==========================================================================

  // Each output is sampled at the rising edges of its own clock, where it
  // shows the value that the previous cycle left.
  initial begin
    int failures;

    #(RESET_LENGTH);
    dsp_rst_n = 1'b1;
    reg_rst_n = 1'b1;

    fork
      for (int cycle = 1; cycle <= DSP_CYCLES; cycle++) begin
        @(posedge dsp_clk);
        note(0, $isunknown(fec_ready), $sformatf("%b", fec_ready), cycle);
        note(1, $isunknown(map_valid), $sformatf("%b", map_valid), cycle);
      end
      for (int cycle = 1; cycle <= REG_CYCLES; cycle++) begin
        @(posedge reg_clk);
        note(2, $isunknown(reg_ack), $sformatf("%b", reg_ack), cycle);
      end
    join

    failures = 0;
    for (int i = 0; i < CONTROLS; i++) begin
      if (bad_cycles[i] != 0) begin
        failures++;
        $display("RESET_X FAIL %s %s cycle %0d value %s, unknown in %0d of %0d cycles",
                 names[i], clocks[i], first_cycle[i], first_value[i], bad_cycles[i], cycles[i]);
      end
    end

    $display("RESET_X DATA map_data %h", map_data);
    $display("RESET_X DATA reg_rdata %h", reg_rdata);
    $display("RESET_X DATA scan_out %h", scan_out);
    $display("RESET_X DONE %0d of %0d control outputs unknown", failures, CONTROLS);
    $finish;
  end

endmodule
