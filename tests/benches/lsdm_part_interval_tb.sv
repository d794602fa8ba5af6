// ----------------------------------------------------------------------------
// lsdm_part_interval_tb.sv    Partition bench for interval writes meeting step reads
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module lsdm_part_interval_tb;

  import lsdm_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int ROWS            = 4;
  localparam int PAYLOAD_BITS    = 64;
  localparam int CODEWORD_WORDS  = 8;
  localparam int OUTPUT_WORDS    = CODEWORD_WORDS * CONTEXTS;
  localparam int CREDITS_AHEAD   = 6;
  localparam int ACCESS_TIMEOUT  = 64;
  localparam int DRAIN_TIMEOUT   = 4000;
  localparam int WATCHDOG_CYCLES = 30000;

  // Sweep points, each a write to its own step with its own offset
  localparam int POINTS       = 48;
  localparam int FIRST_STEP   = 16;
  localparam int STEP_SPACING = 3;
  localparam int FIRST_OFFSET = -28;

  localparam logic [31:0] PARITY_BIT = 32'h8000_0000;

  // ==========================================================================
  // Design under test
  // ==========================================================================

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

  // Clock
  realtime half_period = 0.5;

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) half_period = period_ns / 2.0;
    forever #(half_period) dsp_clk = !dsp_clk;
  end

  int cycle = 0;

  always @(posedge dsp_clk) cycle <= cycle + 1;

  // Watchdog
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge dsp_clk);
    $display("BENCH FAIL: watchdog after %0d cycles", WATCHDOG_CYCLES);
    $finish;
  end

  int errors = 0;

  function automatic void fail(input string text);
    errors = errors + 1;
    $display("BENCH FAIL at cycle %0d: %s", cycle, text);
  endfunction

  // ==========================================================================
  // Table words
  // ==========================================================================

  function automatic logic [31:0] with_parity(input logic [30:0] value);
    return {^value, value};
  endfunction

  function automatic logic [31:0] interval_word(input int step);
    return with_parity(31'((64'd1 << 30) / 64'(256 - step)));
  endfunction

  function automatic int count_of(input int row, input int amplitude);
    int counts [ROWS][3] = '{'{64, 64, 64}, '{100, 60, 50}, '{30, 70, 90}, '{128, 64, 32}};
    if (amplitude < 3) return counts[row][amplitude];
    return 256 - counts[row][0] - counts[row][1] - counts[row][2];
  endfunction

  function automatic logic [63:0] composition_word(input int row);
    logic [19:0] initial_interval [ROWS] = '{20'hFFFFF, 20'hE0000, 20'hC0001, 20'h80000};
    logic [30:0] low;
    logic [30:0] high;
    low  = 31'({9'(count_of(row, 2)), 9'(count_of(row, 1)), 9'(count_of(row, 0))});
    high = 31'({initial_interval[row], 9'(PAYLOAD_BITS)});
    return {with_parity(high), with_parity(low)};
  endfunction

  function automatic logic [63:0] payload(input int context_index);
    return 64'h9E37_79B9_7F4A_7C15 * 64'(context_index + 1) ^ 64'h0123_4567_89AB_CDEF;
  endfunction

  // The interval table as the bench expects it
  logic [31:0] table_image [256];

  // ==========================================================================
  // Port monitors
  // ==========================================================================

  bit          watching = 1'b0;
  int          word_credits = 8;
  int          group_start [$];
  int          parity_pulse [$];
  logic [63:0] amp_word [$];

  always @(negedge dsp_clk) begin
    if (watching) begin
      if (blk_word_credit === 1'b1) word_credits = word_credits + 1;
      if (blk_slot_credit === 1'b1) group_start.push_back(cycle);
      if (amp_valid === 1'b1) amp_word.push_back(amp_data);
      if (cfg_parity[1] === 1'b1) parity_pulse.push_back(cycle);
      if (cfg_parity[0] !== 1'b0) fail("composition parity pulse with every word even");
    end
  end

  // Output credits, a few ahead of the words taken
  int credits_given = 0;

  always @(negedge dsp_clk) begin
    amp_credit = watching && credits_given - amp_word.size() < CREDITS_AHEAD;
    if (amp_credit) credits_given = credits_given + 1;
  end

  // ==========================================================================
  // Port drivers
  // ==========================================================================

  // Table access with cfg_req sampled at cycle request_at, or at once for 0
  task automatic access(input int request_at, input bit write, input bit interval,
                        input int address, input logic [63:0] data,
                        output int latency, output logic [63:0] read_data);
    int request;
    @(negedge dsp_clk);
    if (request_at != 0) begin
      if (cycle >= request_at) begin
        fail($sformatf("access to %0d could not start in cycle %0d", address, request_at));
      end
      while (cycle < request_at - 1) @(negedge dsp_clk);
    end
    request   = cycle + 1;
    cfg_req   = 1'b1;
    cfg_write = write;
    cfg_table = interval;
    cfg_addr  = 8'(address);
    cfg_wdata = data;
    @(negedge dsp_clk);
    cfg_req = 1'b0;
    while (cfg_done !== 1'b1) begin
      if (cycle - request > ACCESS_TIMEOUT) begin
        fail($sformatf("no cfg_done for the access to %0d", address));
        $display("BENCH FAIL: %0d errors", errors);
        $finish;
      end
      @(negedge dsp_clk);
    end
    latency   = cycle - request;
    read_data = cfg_rdata;
    cfg_write = 1'b0;
  endtask

  // One single-word block for every context
  task automatic send_group();
    int context_index = 0;
    while (context_index < CONTEXTS) begin
      @(negedge dsp_clk);
      blk_valid = word_credits > 0;
      blk_first = blk_valid;
      blk_last  = blk_valid;
      if (blk_valid) begin
        word_credits = word_credits - 1;
        blk_mode     = 2'd0;
        blk_prefix   = 6'(context_index % ROWS);
        blk_context  = CONTEXT_BITS'(context_index);
        blk_data     = payload(context_index);
        context_index++;
      end
    end
    @(negedge dsp_clk);
    blk_valid = 1'b0;
    blk_first = 1'b0;
    blk_last  = 1'b0;
  endtask

  task automatic wait_for_groups(input int groups);
    int limit;
    limit = cycle + 2 * 1024 + 200;
    while (group_start.size() < groups) begin
      if (cycle > limit) begin
        fail($sformatf("group %0d did not start", groups));
        $display("BENCH FAIL: %0d errors", errors);
        $finish;
      end
      @(negedge dsp_clk);
    end
  endtask

  // ==========================================================================
  // Sweep
  // ==========================================================================

  // Step t is read 4t cycles after the group start plus a fixed delay. Point
  // k writes step t with its request at 4t + FIRST_OFFSET + k, so each point
  // comes one cycle later against the read of its own step than the one
  // before, and the points cover every phase of the step.
  int point_step    [POINTS];
  int point_latency [POINTS];
  bit point_seen    [POINTS];

  task automatic sweep(input int start);
    logic [63:0] unused;
    for (int point = 0; point < POINTS; point++) begin
      point_step[point] = FIRST_STEP + STEP_SPACING * point;
      table_image[point_step[point]] = table_image[point_step[point]] ^ PARITY_BIT;
      access(start + 4 * point_step[point] + FIRST_OFFSET + point, 1'b1, 1'b1,
             point_step[point], {32'd0, table_image[point_step[point]]},
             point_latency[point], unused);
    end
  endtask

  // ==========================================================================
  // Test
  // ==========================================================================

  initial begin
    int          latency;
    int          idle_latency;
    int          start_pulse;
    int          limit;
    int          boundary;
    int          waited;
    logic [63:0] read_data;

    repeat (40) @(negedge dsp_clk);
    dsp_rst_n = 1'b1;
    repeat (8) @(negedge dsp_clk);
    watching = 1'b1;

    // Composition rows of mode 0
    for (int row = 0; row < ROWS; row++) begin
      access(0, 1'b1, 1'b0, row, composition_word(row), latency, read_data);
    end

    // Interval table, step 0 with odd parity to time the step reads
    idle_latency = -1;
    for (int step = 0; step < 256; step++) begin
      table_image[step] = interval_word(step) ^ (step == 0 ? PARITY_BIT : 32'd0);
      access(0, 1'b1, 1'b1, step, {32'd0, table_image[step]}, latency, read_data);
      if (idle_latency < 0) idle_latency = latency;
      if (latency != idle_latency) begin
        fail($sformatf("idle interval write took %0d cycles, the first took %0d",
                       latency, idle_latency));
      end
    end

    // Reference group, then the same blocks with writes during the steps
    send_group();
    wait_for_groups(1);
    send_group();
    wait_for_groups(2);
    sweep(group_start[1]);

    // Drain
    limit = cycle + DRAIN_TIMEOUT;
    while (amp_word.size() < 2 * OUTPUT_WORDS || cfg_busy !== 1'b0) begin
      if (cycle > limit) begin
        fail($sformatf("%0d of %0d output words, cfg_busy %b", amp_word.size(),
                       2 * OUTPUT_WORDS, cfg_busy));
        break;
      end
      @(negedge dsp_clk);
    end
    repeat (50) @(negedge dsp_clk);
    if (amp_word.size() != 2 * OUTPUT_WORDS) begin
      fail($sformatf("%0d output words, %0d expected", amp_word.size(), 2 * OUTPUT_WORDS));
    end

    // Read back
    for (int step = 0; step < 256; step++) begin
      access(0, 1'b0, 1'b1, step, 64'd0, latency, read_data);
      if (read_data[31:0] !== table_image[step]) begin
        fail($sformatf("interval word %0d reads %h, %h expected", step, read_data[31:0],
                       table_image[step]));
      end
    end

    // ------------------------------------------------------------------------
    // Parity pulses
    // ------------------------------------------------------------------------

    // Step 0 of the reference group gives the only pulse before the second
    // group, and places every later step read in time.
    start_pulse = -1;
    foreach (parity_pulse[i]) begin
      if (parity_pulse[i] < group_start[1]) begin
        if (parity_pulse[i] < group_start[0] || start_pulse >= 0) begin
          fail($sformatf("interval parity pulse in cycle %0d of the reference group",
                         parity_pulse[i]));
        end else begin
          start_pulse = parity_pulse[i] - group_start[0];
        end
      end
    end

    if (start_pulse < 0) begin
      fail("no interval parity pulse from step 0 of the reference group");
    end else begin
      bit step0_seen = 1'b0;
      foreach (parity_pulse[i]) begin
        int distance;
        bit placed;
        if (parity_pulse[i] < group_start[1]) continue;
        distance = parity_pulse[i] - group_start[1] - start_pulse;
        placed = 1'b0;
        if (distance == 0) begin
          placed = !step0_seen;
          step0_seen = 1'b1;
        end
        for (int point = 0; point < POINTS; point++) begin
          if (distance == 4 * point_step[point] && !point_seen[point]) begin
            point_seen[point] = 1'b1;
            placed = 1'b1;
          end
        end
        if (!placed) begin
          fail($sformatf("interval parity pulse in cycle %0d matches no written step",
                         parity_pulse[i]));
        end
      end
      if (!step0_seen) fail("no interval parity pulse from step 0 of the second group");
    end

    // ------------------------------------------------------------------------
    // Order at the meeting
    // ------------------------------------------------------------------------

    // Early points are written before the read of their step and late ones
    // after it. The first late point met that read itself.
    boundary = 0;
    while (boundary < POINTS && point_seen[boundary]) boundary++;
    for (int point = boundary; point < POINTS; point++) begin
      if (point_seen[point]) begin
        fail($sformatf("step %0d read the word written at offset %0d, a later offset than one not seen",
                       point_step[point], FIRST_OFFSET + point));
      end
    end
    if (boundary == 0 || boundary == POINTS) begin
      fail($sformatf("the sweep did not cross a step read, %0d of %0d writes seen",
                     boundary, POINTS));
    end else begin
      for (int point = 0; point < POINTS; point++) begin
        bit    meets;
        string relation;
        meets = (point - boundary + 4 * POINTS) % 4 == 0;
        if (meets) relation = "met";
        else relation = "missed";
        if (point_latency[point] != idle_latency + int'(meets)) begin
          fail($sformatf("write to step %0d at offset %0d %s a step read and took %0d cycles, idle %0d",
                         point_step[point], FIRST_OFFSET + point, relation,
                         point_latency[point], idle_latency));
        end
      end
    end

    waited = 0;
    for (int point = 0; point < POINTS; point++) begin
      if (point_latency[point] > idle_latency) waited++;
    end
    $display("Interval writes: idle %0d cycles, %0d of %0d waited, %0d seen by their step read",
             idle_latency, waited, POINTS, boundary);

    // ------------------------------------------------------------------------
    // Amplitudes
    // ------------------------------------------------------------------------

    // The parity flips leave every reciprocal as it was, so both groups give
    // the same codewords.
    if (amp_word.size() >= 2 * OUTPUT_WORDS) begin
      for (int word = 0; word < OUTPUT_WORDS; word++) begin
        if (amp_word[OUTPUT_WORDS + word] !== amp_word[word]) begin
          fail($sformatf("output word %0d of the second group is %h, %h in the reference",
                         word, amp_word[OUTPUT_WORDS + word], amp_word[word]));
        end
      end

      for (int codeword = 0; codeword < 2 * CONTEXTS; codeword++) begin
        int counts [4];
        counts = '{default: 0};
        for (int word = 0; word < CODEWORD_WORDS; word++) begin
          for (int amplitude = 0; amplitude < 32; amplitude++) begin
            counts[amp_word[CODEWORD_WORDS * codeword + word][2 * amplitude +: 2]]++;
          end
        end
        for (int amplitude = 0; amplitude < 4; amplitude++) begin
          if (counts[amplitude] != count_of((codeword % CONTEXTS) % ROWS, amplitude)) begin
            fail($sformatf("codeword %0d holds %0d of amplitude %0d, %0d expected", codeword,
                           counts[amplitude], amplitude,
                           count_of((codeword % CONTEXTS) % ROWS, amplitude)));
          end
        end
      end
    end

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
