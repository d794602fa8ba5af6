// ----------------------------------------------------------------------------
// lsdm_control_assertions.sv    Table writes against blocks in flight
// ----------------------------------------------------------------------------

module lsdm_control_assertions
  import lsdm_pkg::*;
(
  input logic                  dsp_clk,
  input logic                  reset,
  input logic                  start,
  input logic                  table_write,
  input logic                  is_comp,
  input logic                  is_interval,
  input logic [1:0]            row_mode,
  input logic                  ctrl_enable,
  input logic [1:0]            ctrl_mode,
  input logic                  sample,
  input logic [1:0]            sample_mode,
  input logic [PARTITIONS-1:0] blk_lookup,
  input logic [1:0]            blk_lookup_mode [PARTITIONS]
);

  // Checks start after the first reset and hold off during every reset. A
  // reset counts once it has been high for four cycles, because a random
  // start state can pulse the synchronized resets for fewer.
  int reset_cycles = 0;
  bit reset_seen   = 1'b0;

  always_ff @(posedge dsp_clk) begin
    reset_cycles <= reset ? reset_cycles + 1 : 0;
    if (reset && reset_cycles >= 3) begin
      reset_seen <= 1'b1;
    end
  end

  // Blocks in flight by mode, counted apart from the control's own counters
  int in_flight [4];

  always_ff @(posedge dsp_clk) begin
    for (int m = 0; m < 4; m++) begin
      int loaded;
      loaded = 0;
      for (int p = 0; p < PARTITIONS; p++) begin
        loaded += int'(blk_lookup[p] && blk_lookup_mode[p] == 2'(m));
      end
      if (reset) begin
        in_flight[m] <= 0;
      end else begin
        in_flight[m] <= in_flight[m] + int'(sample && sample_mode == 2'(m)) - loaded;
      end
    end
  end

  logic row_accepted;
  logic interval_accepted;
  logic none_in_flight;

  assign row_accepted      = start && table_write && is_comp;
  assign interval_accepted = start && table_write && is_interval;
  assign none_in_flight    = in_flight[0] == 0 && in_flight[1] == 0 && in_flight[2] == 0 && in_flight[3] == 0;

  control_row_write_idle: assert property (
    @(posedge dsp_clk) disable iff (reset || !reset_seen)
    row_accepted |-> in_flight[row_mode] == 0 && !(ctrl_enable && ctrl_mode == row_mode))
    else $error("ASSERTION control_row_write_idle: row of mode %0d accepted with %0d blocks in flight",
                row_mode, in_flight[row_mode]);

  // A running group is judged where the entry is written, in each partition
  control_interval_write_idle: assert property (
    @(posedge dsp_clk) disable iff (reset || !reset_seen)
    interval_accepted |-> none_in_flight && !ctrl_enable)
    else $error("ASSERTION control_interval_write_idle: interval entry accepted while enabled or with blocks in flight");

endmodule

bind lsdm_control lsdm_control_assertions u_assertions (.*);
