// ----------------------------------------------------------------------------
// lsdm_control_access_assertions.sv    Register crossing, table access, in-flight counts
// ----------------------------------------------------------------------------

module lsdm_control_access_assertions
  import lsdm_pkg::*;
(
  input logic                  dsp_clk,
  input logic                  reset,
  input logic                  request_sync,
  input logic                  ack,
  input logic                  hold_write,
  input logic [15:0]           hold_addr,
  input logic [30:0]           hold_wdata,
  input logic [31:0]           read_data,
  input logic                  table_busy,
  input logic                  cfg_write,
  input logic [PARTITIONS-1:0] pending,
  input logic [PARTITIONS-1:0] cfg_done,
  input logic [3:0]            inflight [4],
  input logic [3:0]            increment,
  input logic [3:0]            decrement,
  input logic [PARTITIONS-1:0] blk_lookup
);

  // A table access ends within this many cycles, inside the shortest reset
  // of 34 cycles (the specification, section 7.2), so that a request which a
  // reg_clk reset cuts is never answered after the reset.
  localparam int ACCESS_CYCLES = 32;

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

  // ==========================================================================
  // Request crossing
  // ==========================================================================

  logic [47:0] held;
  logic [47:0] held_before [2];
  logic        request_before;
  logic [31:0] read_data_before;
  logic        ack_before;
  int          requests_checked = 0;

  assign held = {hold_write, hold_addr, hold_wdata};

  always_ff @(posedge dsp_clk) begin
    held_before[0]   <= held;
    held_before[1]   <= held_before[0];
    request_before   <= request_sync;
    read_data_before <= read_data;
    ack_before       <= ack;
    if (!reset && reset_seen && request_sync && !request_before) begin
      requests_checked <= requests_checked + 1;
    end
  end

  // The held access reaches this domain without a synchronizer, so it must
  // be still for the two synchronizer cycles before the request is seen and
  // for as long as the request stays up.
  control_hold_before_request: assert property (
    @(posedge dsp_clk) disable iff (reset || !reset_seen)
    request_sync && !request_before |-> held == held_before[0] && held_before[0] == held_before[1])
    else $error("ASSERTION control_hold_before_request: held access %h, %h, %h in the cycles before request_sync rose",
                held_before[1], held_before[0], held);

  control_hold_while_request: assert property (
    @(posedge dsp_clk) disable iff (reset || !reset_seen)
    request_sync && request_before |-> held == held_before[0])
    else $error("ASSERTION control_hold_while_request: held access %h changed to %h while request_sync is up",
                held_before[0], held);

  // The register port samples read_data through the acknowledge synchronizer
  control_read_data_stable: assert property (
    @(posedge dsp_clk) disable iff (reset || !reset_seen)
    ack && ack_before |-> read_data == read_data_before)
    else $error("ASSERTION control_read_data_stable: read data %h changed to %h while ack is up",
                read_data_before, read_data);

  // ==========================================================================
  // Table access
  // ==========================================================================

  // busy_cycles: cycles that table_busy has been up without a break
  int busy_cycles      = 0;
  int longest_access   = 0;
  int accesses_checked = 0;

  always_ff @(posedge dsp_clk) begin
    busy_cycles <= table_busy ? busy_cycles + 1 : 0;
    if (!reset && reset_seen && table_busy) begin
      accesses_checked <= accesses_checked + int'(busy_cycles == 0);
      if (busy_cycles + 1 > longest_access) begin
        longest_access <= busy_cycles + 1;
      end
    end
  end

  control_access_time: assert property (
    @(posedge dsp_clk) disable iff (reset || !reset_seen)
    table_busy |-> busy_cycles < ACCESS_CYCLES)
    else $error("ASSERTION control_access_time: table access still busy after %0d cycles", busy_cycles);

  // A partition answers only an access that waits on it
  logic [PARTITIONS-1:0] done_unasked;
  logic                  reading;

  assign done_unasked = cfg_done & ~pending;
  assign reading      = table_busy && !cfg_write;

  control_read_one_partition: assert property (
    @(posedge dsp_clk) disable iff (reset || !reset_seen)
    reading |-> done_unasked == '0)
    else $error("ASSERTION control_read_one_partition: partitions %b answer a read of partitions %b",
                cfg_done, pending);

  control_done_pending: assert property (
    @(posedge dsp_clk) disable iff (reset || !reset_seen)
    !reading |-> done_unasked == '0)
    else $error("ASSERTION control_done_pending: partitions %b answer with %b pending outside a read",
                cfg_done, pending);

  // ==========================================================================
  // In-flight counts and lookups
  // ==========================================================================

  for (genvar m = 0; m < 4; m++) begin : g_mode
    control_inflight_wrap: assert property (
      @(posedge dsp_clk) disable iff (reset || !reset_seen)
      increment[m] && !decrement[m] |-> inflight[m] != '1)
      else $error("ASSERTION control_inflight_wrap: mode %0d counts a block past %0d in flight", m, inflight[m]);

    control_inflight_underflow: assert property (
      @(posedge dsp_clk) disable iff (reset || !reset_seen)
      decrement[m] && !increment[m] |-> inflight[m] != '0)
      else $error("ASSERTION control_inflight_underflow: mode %0d counts down a lookup with none in flight", m);
  end

  // First words reach the partitions one a cycle with the same delay, and
  // the lookup latency is fixed, so two lookups never meet.
  control_lookup_one_hot: assert property (
    @(posedge dsp_clk) disable iff (reset || !reset_seen)
    (blk_lookup & (blk_lookup - 1'b1)) == '0)
    else $error("ASSERTION control_lookup_one_hot: partitions %b report a lookup together", blk_lookup);

  final begin
    if ($test$plusargs("assertion_counts")) begin
      $display("assertion counts: control_hold_before_request checked on %0d requests", requests_checked);
      $display("assertion counts: control_access_time checked on %0d table accesses, longest %0d cycles",
               accesses_checked, longest_access);
    end
  end

endmodule

bind lsdm_control lsdm_control_access_assertions u_access_assertions (
  .dsp_clk      (dsp_clk),
  .reset        (reset),
  .request_sync (request_sync),
  .ack          (ack),
  .hold_write   (hold_write),
  .hold_addr    (hold_addr),
  .hold_wdata   (hold_wdata),
  .read_data    (read_data),
  .table_busy   (table_busy),
  .cfg_write    (cfg_write),
  .pending      (pending),
  .cfg_done     (cfg_done),
  .inflight     (inflight),
  .increment    ({g_inflight[3].increment, g_inflight[2].increment, g_inflight[1].increment, g_inflight[0].increment}),
  .decrement    ({g_inflight[3].decrement, g_inflight[2].decrement, g_inflight[1].decrement, g_inflight[0].decrement}),
  .blk_lookup   (blk_lookup)
);
