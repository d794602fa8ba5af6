// ----------------------------------------------------------------------------
// lsdm_top_assertions.sv    Swap to first beat latency
// ----------------------------------------------------------------------------

module lsdm_top_assertions
  import lsdm_pkg::*;
(
  input logic                  dsp_clk,
  input logic                  assembler_reset,
  input logic                  spine_reset,
  input logic                  north_rst_n,
  input logic                  south_rst_n,
  input logic                  map_valid,
  input logic                  map_ready,
  input logic [PARTITIONS-1:0] amp_valid,
  input logic [1:0]            row_valid,
  input logic                  input_valid,
  input logic                  queue_empty,
  input logic [PARTITIONS-1:0] read_bank,
  input logic [PARTITIONS-1:0] credits_held,
  input logic [PARTITIONS-1:0] reads_running
);

  // Buffer swap to first amplitude at map_data (the specification, section 5)
  localparam int SWAP_LATENCY = 6;

  // The partitions register their reset pin once more
  logic part_reset;
  logic part_reset_late;
  logic reset;

  assign part_reset = !north_rst_n || !south_rst_n;

  always_ff @(posedge dsp_clk) begin
    part_reset_late <= part_reset;
  end

  assign reset = assembler_reset || spine_reset || part_reset || part_reset_late;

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

  // Swaps with the output idle
  // The latency is defined only when no earlier word is on its way to
  // map_data and the partition already holds a credit.
  logic [PARTITIONS-1:0] read_bank_before;
  logic                  output_idle;
  logic [PARTITIONS-1:0] idle_swap;
  int                    swaps_checked = 0;

  always_ff @(posedge dsp_clk) begin
    read_bank_before <= read_bank;
  end

  assign output_idle = !map_valid && map_ready && !input_valid && queue_empty && row_valid == '0
                       && amp_valid == '0 && reads_running == '0;
  assign idle_swap   = (read_bank ^ read_bank_before) & credits_held & {PARTITIONS{output_idle}};

  // swap_age[p][k]: an idle swap of partition p k cycles ago
  logic [PARTITIONS-1:0][SWAP_LATENCY:1] swap_age;

  always_ff @(posedge dsp_clk) begin
    for (int p = 0; p < PARTITIONS; p++) begin
      if (reset) begin
        swap_age[p] <= '0;
      end else begin
        swap_age[p] <= {swap_age[p][SWAP_LATENCY-1:1], idle_swap[p]};
      end
    end
  end

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_partition
    swap_latency: assert property (
      @(posedge dsp_clk) disable iff (reset || !reset_seen)
      !(map_valid && swap_age[p][SWAP_LATENCY-1:1] != '0) && !(!map_valid && swap_age[p][SWAP_LATENCY]))
      else $error("ASSERTION swap_latency: partition %0d swap to first beat is not %0d cycles", p, SWAP_LATENCY);
  end

  always_ff @(posedge dsp_clk) begin
    if (!reset && reset_seen && idle_swap != '0) begin
      swaps_checked <= swaps_checked + 1;
    end
  end

  final begin
    if ($test$plusargs("assertion_counts")) begin
      $display("assertion counts: swap_latency checked on %0d swaps", swaps_checked);
    end
  end

endmodule

bind lsdm_top lsdm_top_assertions u_assertions (
  .dsp_clk         (dsp_clk),
  .assembler_reset (assembler_reset),
  .spine_reset     (spine_reset),
  .north_rst_n     (north_rst_n),
  .south_rst_n     (south_rst_n),
  .map_valid       (map_valid),
  .map_ready       (map_ready),
  .amp_valid       (amp_valid),
  .row_valid       ({row_valid[1], row_valid[0]}),
  .input_valid     (u_assembler.input_valid),
  .queue_empty     (u_assembler.queue_empty),
  .read_bank       ({g_part[7].u_part.u_reorder.read_bank,
                    g_part[6].u_part.u_reorder.read_bank,
                    g_part[5].u_part.u_reorder.read_bank,
                    g_part[4].u_part.u_reorder.read_bank,
                    g_part[3].u_part.u_reorder.read_bank,
                    g_part[2].u_part.u_reorder.read_bank,
                    g_part[1].u_part.u_reorder.read_bank,
                    g_part[0].u_part.u_reorder.read_bank}),
  .credits_held    ({g_part[7].u_part.u_reorder.credits != 4'd0,
                    g_part[6].u_part.u_reorder.credits != 4'd0,
                    g_part[5].u_part.u_reorder.credits != 4'd0,
                    g_part[4].u_part.u_reorder.credits != 4'd0,
                    g_part[3].u_part.u_reorder.credits != 4'd0,
                    g_part[2].u_part.u_reorder.credits != 4'd0,
                    g_part[1].u_part.u_reorder.credits != 4'd0,
                    g_part[0].u_part.u_reorder.credits != 4'd0}),
  .reads_running   ({g_part[7].u_part.u_reorder.read_valid || g_part[7].u_part.u_reorder.data_valid,
                    g_part[6].u_part.u_reorder.read_valid || g_part[6].u_part.u_reorder.data_valid,
                    g_part[5].u_part.u_reorder.read_valid || g_part[5].u_part.u_reorder.data_valid,
                    g_part[4].u_part.u_reorder.read_valid || g_part[4].u_part.u_reorder.data_valid,
                    g_part[3].u_part.u_reorder.read_valid || g_part[3].u_part.u_reorder.data_valid,
                    g_part[2].u_part.u_reorder.read_valid || g_part[2].u_part.u_reorder.data_valid,
                    g_part[1].u_part.u_reorder.read_valid || g_part[1].u_part.u_reorder.data_valid,
                    g_part[0].u_part.u_reorder.read_valid || g_part[0].u_part.u_reorder.data_valid})
);
