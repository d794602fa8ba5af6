// ----------------------------------------------------------------------------
// lsdm_latency_tb.sv    Fixed-latency check through partition probes
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module lsdm_latency_tb;

  import lsdm_pkg::*;

  localparam int SETUP_LINES  = 2048;
  localparam int STREAM_LINES = 32768;
  localparam int EXPECT_LINES = 32768;
  localparam int BLOCK_LIMIT  = 8192;
  localparam int REG_TIMEOUT  = 400;
  localparam int IDLE_LIMIT   = 20000;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic                   dsp_clk;
  logic                   reg_clk;
  logic                   dsp_rst_n;
  logic                   reg_rst_n;
  logic [63:0]            fec_data;
  logic                   fec_valid;
  logic                   fec_ready;
  logic [63:0]            map_data;
  logic                   map_valid;
  logic                   map_ready;
  logic                   reg_req;
  logic                   reg_write;
  logic [15:0]            reg_addr;
  logic [31:0]            reg_wdata;
  logic                   reg_ack;
  logic [31:0]            reg_rdata;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  lsdm_top dut (
    .dsp_clk   (dsp_clk),
    .reg_clk   (reg_clk),
    .dsp_rst_n (dsp_rst_n),
    .reg_rst_n (reg_rst_n),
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
    .scan_en   (1'b0),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  // Probes
  // ==========================================================================

  // The only references into the design. Rename here when the RTL changes.
  logic [PARTITIONS-1:0]                          probe_first;
  logic [PARTITIONS-1:0][CONTEXT_BITS-1:0]        probe_context;
  logic [PARTITIONS-1:0][CONTEXTS-1:0]            probe_slot_valid;
  logic [PARTITIONS-1:0][CONTEXTS-1:0][WIDTH-1:0] probe_slot_interval;
  logic [PARTITIONS-1:0]                          probe_read_bank;

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_probe
    assign probe_first[p]         = dut.g_part[p].u_part.blk_valid && dut.g_part[p].u_part.blk_first;
    assign probe_context[p]       = dut.g_part[p].u_part.blk_context;
    assign probe_slot_valid[p]    = dut.g_part[p].u_part.u_lookup.slot_valid;
    assign probe_slot_interval[p] = dut.g_part[p].u_part.u_lookup.slot_interval;
    assign probe_read_bank[p]     = dut.g_part[p].u_part.u_reorder.read_bank;
  end

  // ==========================================================================
  // Settings and errors
  // ==========================================================================

  string       case_root;
  int          lookup_expected;
  int          swap_expected;
  int          feed_percent;
  real         dsp_period_ns;
  logic [31:0] random_state;
  int          error_count;
  longint      cycle;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic void fail(input string message);
    error_count = error_count + 1;
    $display("BENCH FAIL at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    if (error_count >= 10) begin
      $display("BENCH FAIL: stopped after %0d errors", error_count);
      $finish;
    end
  endfunction

  // ==========================================================================
  // Case
  // ==========================================================================

  logic [47:0] setup_lines  [SETUP_LINES];
  logic [63:0] stream_words [STREAM_LINES];
  logic [63:0] expect_beats [EXPECT_LINES];
  logic [31:0] case_sizes   [5];
  logic [31:0] row_high     [256];
  int          block_row    [BLOCK_LIMIT];
  int          setup_count;
  int          stream_count;
  int          expect_count;
  int          block_count;
  int          mode;

  task automatic load_case(input string name);
    string folder;
    int    position;
    int    prefix;
    int    row;
    int    bit_index;
    folder = {case_root, "/", name};
    case_sizes[2] = 32'hBAD0_0000;
    $readmemh({folder, "/sizes.hex"}, case_sizes);
    if (case_sizes[2] == 32'hBAD0_0000) begin
      fail($sformatf("cannot read %s/sizes.hex", folder));
      $finish;
    end
    setup_count = int'(case_sizes[0]);
    stream_count = int'(case_sizes[1]);
    expect_count = int'(case_sizes[2]);
    $readmemh({folder, "/setup.hex"}, setup_lines);
    $readmemh({folder, "/stream.hex"}, stream_words);
    $readmemh({folder, "/expect.hex"}, expect_beats);
    mode = int'(setup_lines[setup_count - 1][2:1]);
    for (int i = 0; i < setup_count; i++) begin
      if (setup_lines[i][47:32] >= ADDR_COMP_BASE && setup_lines[i][47:32] < ADDR_COMP_BASE + 16'd512 && setup_lines[i][32]) begin
        row_high[int'(16'(setup_lines[i][47:32] - ADDR_COMP_BASE)) >> 1] = setup_lines[i][31:0];
      end
    end

    // Block rows, for the entry that each pending slot must hold
    position = 0;
    block_count = 0;
    while (position + 6 <= 64 * stream_count && block_count < BLOCK_LIMIT) begin
      prefix = 0;
      for (int i = 0; i < 6; i++) begin
        bit_index = position + i;
        if (stream_words[bit_index / 64][bit_index % 64]) prefix = prefix | (1 << i);
      end
      row = 64 * mode + prefix;
      block_row[block_count] = row;
      block_count = block_count + 1;
      position = position + 6 + int'(row_high[row][8:0]);
    end
  endtask

  // ==========================================================================
  // Register host
  // ==========================================================================

  task automatic reg_write_word(input logic [15:0] address, input logic [31:0] data);
    int waited;
    @(negedge reg_clk);
    reg_write = 1'b1;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    while (!reg_ack) begin
      @(negedge reg_clk);
      waited = waited + 1;
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("no reg_ack for a write to %h", address));
        $finish;
      end
    end
    reg_req = 1'b0;
    while (reg_ack) begin
      @(negedge reg_clk);
    end
  endtask

  // Rows of the case's mode, the interval table, then CTRL
  task automatic apply_setup();
    logic [15:0] address;
    for (int i = 0; i < setup_count; i++) begin
      address = setup_lines[i][47:32];
      if (address < ADDR_COMP_BASE || address >= ADDR_COMP_BASE + 16'd512 || (int'(16'(address - ADDR_COMP_BASE)) >> 7) == mode) begin
        reg_write_word(address, setup_lines[i][31:0]);
      end
    end
  endtask

  // ==========================================================================
  // Stream and output
  // ==========================================================================

  int  word_index;
  int  beat_index;
  bit  running;
  bit  fec_ready_seen;
  bit  map_valid_seen;
  int  idle_cycles;

  always @(negedge dsp_clk) begin
    cycle = cycle + 1;
    if (fec_valid && fec_ready_seen) word_index = word_index + 1;
    if (map_valid_seen && map_ready) begin
      beat_index = beat_index + 1;
      idle_cycles = 0;
    end
    if (running && map_valid) begin
      if (beat_index >= expect_count) fail("extra beat");
      else if (map_data !== expect_beats[beat_index]) fail($sformatf("beat %0d: got %h, expected %h", beat_index, map_data, expect_beats[beat_index]));
    end
    map_valid_seen = map_valid;
    if (running) begin
      idle_cycles = idle_cycles + 1;
      if (idle_cycles > IDLE_LIMIT) begin
        fail($sformatf("no beat for %0d cycles, %0d of %0d out", IDLE_LIMIT, beat_index, expect_count));
        $finish;
      end
    end
    if (!(fec_valid && !fec_ready_seen)) begin
      if (running && word_index < stream_count && int'(random_word() % 100) < feed_percent) begin
        fec_valid = 1'b1;
        fec_data = stream_words[word_index];
      end else begin
        fec_valid = 1'b0;
      end
    end
    fec_ready_seen = fec_ready;
  end

  // ==========================================================================
  // Latency measurement
  // ==========================================================================

  longint                          first_cycle   [PARTITIONS][CONTEXTS];
  int                              first_block   [PARTITIONS][CONTEXTS];
  int                              blocks_seen   [PARTITIONS];
  logic [PARTITIONS-1:0][CONTEXTS-1:0] slot_valid_seen;
  logic [PARTITIONS-1:0]           read_bank_seen;
  int                              groups_swapped [PARTITIONS];
  longint                          swap_cycle    [PARTITIONS];
  int                              swap_beat     [PARTITIONS];
  bit                              swap_open     [PARTITIONS];
  int                              lookups_measured;
  int                              swaps_measured;
  int                              swaps_skipped;
  int                              swaps_by_partition [PARTITIONS];
  bit                              probing;

  always @(negedge dsp_clk) begin
    int     context_index;
    int     block;
    longint latency;
    if (probing) begin
      for (int p = 0; p < PARTITIONS; p++) begin

        // Pending slot loads
        for (int c = 0; c < CONTEXTS; c++) begin
          if (probe_slot_valid[p][c] && !slot_valid_seen[p][c]) begin
            if (first_cycle[p][c] < 0) begin
              fail($sformatf("partition %0d context %0d loaded with no block at its port", p, c));
            end else begin
              latency = cycle - first_cycle[p][c];
              block = first_block[p][c];
              if (latency != longint'(lookup_expected)) begin
                fail($sformatf("block %0d, partition %0d context %0d: lookup latency %0d, expected %0d", block, p, c, latency, lookup_expected));
              end
              if (probe_slot_interval[p][c] !== row_high[block_row[block]][28:9]) begin
                fail($sformatf("block %0d: slot holds R0 %h, row %0d has %h", block, probe_slot_interval[p][c], block_row[block], row_high[block_row[block]][28:9]));
              end
              lookups_measured = lookups_measured + 1;
              first_cycle[p][c] = -1;
            end
          end
        end

        // First words on the partition port
        if (probe_first[p]) begin
          context_index = int'(probe_context[p]);
          if (first_cycle[p][context_index] >= 0) fail($sformatf("partition %0d context %0d: second first word before the load", p, context_index));
          first_cycle[p][context_index] = cycle;
          first_block[p][context_index] = (blocks_seen[p] / CONTEXTS) * PARTITIONS * CONTEXTS + p * CONTEXTS + blocks_seen[p] % CONTEXTS;
          if (context_index != blocks_seen[p] % CONTEXTS) fail($sformatf("partition %0d: block for context %0d, expected %0d", p, context_index, blocks_seen[p] % CONTEXTS));
          blocks_seen[p] = blocks_seen[p] + 1;
        end

        // Read bank changes, taken when the output waits for this partition
        if (probe_read_bank[p] !== read_bank_seen[p]) begin
          swap_beat[p] = (groups_swapped[p] * PARTITIONS + p) * GROUP_WORDS;
          groups_swapped[p] = groups_swapped[p] + 1;
          if (!map_valid && map_ready && beat_index == swap_beat[p]) begin
            swap_cycle[p] = cycle;
            swap_open[p] = 1;
          end else begin
            swaps_skipped = swaps_skipped + 1;
          end
        end
        if (swap_open[p] && map_valid) begin
          if (beat_index != swap_beat[p]) fail($sformatf("partition %0d: beat %0d came first after its swap, expected %0d", p, beat_index, swap_beat[p]));
          latency = cycle - swap_cycle[p];
          if (latency != longint'(swap_expected)) begin
            fail($sformatf("partition %0d group %0d: swap to first beat %0d cycles, expected %0d", p, groups_swapped[p] - 1, latency, swap_expected));
          end
          swaps_measured = swaps_measured + 1;
          swaps_by_partition[p] = swaps_by_partition[p] + 1;
          swap_open[p] = 0;
        end
      end
    end
    slot_valid_seen = probe_slot_valid;
    read_bank_seen = probe_read_bank;
  end

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    dsp_clk = 1'b0;
    reg_clk = 1'b0;
    dsp_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    fec_valid = 1'b0;
    fec_data = '0;
    map_ready = 1'b1;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_in = '0;
    random_state = 32'h2545_F491;
    error_count = 0;
    cycle = 0;
    word_index = 0;
    beat_index = 0;
    running = 0;
    probing = 0;
    fec_ready_seen = 0;
    map_valid_seen = 0;
    idle_cycles = 0;
    lookups_measured = 0;
    swaps_measured = 0;
    swaps_skipped = 0;
    for (int p = 0; p < PARTITIONS; p++) begin
      blocks_seen[p] = 0;
      groups_swapped[p] = 0;
      swap_open[p] = 0;
      swaps_by_partition[p] = 0;
      for (int c = 0; c < CONTEXTS; c++) begin
        first_cycle[p][c] = -1;
      end
    end

    if (!$value$plusargs("cases=%s", case_root)) case_root = "tests/cases";
    if (!$value$plusargs("expect_lookup=%d", lookup_expected)) lookup_expected = 4;
    if (!$value$plusargs("expect_swap=%d", swap_expected)) swap_expected = 6;
    if (!$value$plusargs("feed_percent=%d", feed_percent)) feed_percent = 25;
    if (!$value$plusargs("period_ns=%f", dsp_period_ns)) dsp_period_ns = 0.941;
    $display("expected latencies: lookup %0d, swap to first beat %0d", lookup_expected, swap_expected);

    // Clocks
    fork
      forever begin
        #(dsp_period_ns / 2.0);
        dsp_clk = !dsp_clk;
      end
      begin
        #3.3;
        forever begin
          #4.0;
          reg_clk = !reg_clk;
        end
      end
      begin
        #500000.0;
        fail("watchdog");
        $finish;
      end
    join_none

    #40.0;
    dsp_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    load_case("basic");
    apply_setup();
    @(negedge dsp_clk);
    slot_valid_seen = probe_slot_valid;
    read_bank_seen = probe_read_bank;
    probing = 1;
    running = 1;
    while (beat_index < expect_count) begin
      @(negedge dsp_clk);
    end
    repeat (200) @(negedge dsp_clk);
    running = 0;

    $display("lookup latency checked on %0d blocks", lookups_measured);
    $display("swap latency checked on %0d groups, %0d skipped (output busy)", swaps_measured, swaps_skipped);
    if (lookups_measured != block_count) fail($sformatf("%0d lookups measured of %0d blocks", lookups_measured, block_count));
    for (int p = 0; p < PARTITIONS; p++) begin
      if (swaps_by_partition[p] == 0) fail($sformatf("no swap of partition %0d met the conditions", p));
    end
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

endmodule
