// ----------------------------------------------------------------------------
// lsdm_part_lookup_tb.sv    Partition bench for the lookup mode output
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module lsdm_part_lookup_tb;

  import lsdm_pkg::*;

  // Ports
  logic                         dsp_clk = 1'b0;
  logic                         dsp_rst_n = 1'b0;
  logic                         blk_valid = 1'b0;
  logic                         blk_first = 1'b0;
  logic                         blk_last = 1'b0;
  logic [1:0]                   blk_mode = '0;
  logic [5:0]                   blk_prefix = '0;
  logic [CONTEXT_BITS-1:0]      blk_context = '0;
  logic [63:0]                  blk_data = '0;
  logic                         blk_word_credit;
  logic                         blk_slot_credit;
  logic                         blk_lookup;
  logic [1:0]                   blk_lookup_mode;
  logic                         amp_valid;
  logic [63:0]                  amp_data;
  logic                         amp_credit = 1'b0;
  logic                         cfg_req = 1'b0;
  logic                         cfg_write = 1'b0;
  logic                         cfg_table = 1'b0;
  logic [7:0]                   cfg_addr = '0;
  logic [63:0]                  cfg_wdata = '0;
  logic                         cfg_done;
  logic [63:0]                  cfg_rdata;
  logic                         cfg_busy;
  logic [1:0]                   cfg_parity;
  logic                         scan_en = 1'b0;
  logic [PART_SCAN_CHAINS-1:0]  scan_in = '0;
  logic [PART_SCAN_CHAINS-1:0]  scan_out;

  lsdm_part dut (.*);

  always #0.5 dsp_clk = !dsp_clk;

  // blk_lookup_mode holds the mode of the last lookup until the next
  // blk_lookup pulse, across a reset that cuts a lookup too
  int         errors = 0;
  bit         armed = 1'b0;
  logic [1:0] mode_seen;

  always @(negedge dsp_clk) begin
    if (armed && !blk_lookup && blk_lookup_mode !== mode_seen) begin
      errors = errors + 1;
      $display("BENCH FAIL at %0t: blk_lookup_mode %0d without blk_lookup, last lookup mode %0d",
               $time, blk_lookup_mode, mode_seen);
    end
    if (blk_lookup) armed = 1'b1;
    mode_seen = blk_lookup_mode;
  end

  // One-word block, which starts a lookup
  task automatic send_block(input logic [1:0] mode, input int block_context);
    @(negedge dsp_clk);
    blk_valid = 1'b1;
    blk_first = 1'b1;
    blk_last = 1'b1;
    blk_mode = mode;
    blk_context = CONTEXT_BITS'(block_context);
    @(negedge dsp_clk);
    blk_valid = 1'b0;
    blk_first = 1'b0;
    blk_last = 1'b0;
  endtask

  initial begin
    repeat (40) @(negedge dsp_clk);
    dsp_rst_n = 1'b1;
    repeat (10) @(negedge dsp_clk);

    // A lookup of mode 1 that completes
    send_block(2'd1, 0);
    repeat (10) @(negedge dsp_clk);

    // A lookup of mode 2 that a reset cuts in its SRAM read
    send_block(2'd2, 1);
    dsp_rst_n = 1'b0;
    repeat (40) @(negedge dsp_clk);
    dsp_rst_n = 1'b1;
    repeat (20) @(negedge dsp_clk);

    if (!armed) begin
      errors = errors + 1;
      $display("BENCH FAIL: no blk_lookup pulse was seen");
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
