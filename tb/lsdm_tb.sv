// ----------------------------------------------------------------------------
// lsdm_tb.sv    Self-checking top-level testbench
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module lsdm_tb;

  import lsdm_pkg::*;

  // ==========================================================================
  // Limits and constants
  // ==========================================================================

  localparam int  ROUND_BEATS    = PARTITIONS * GROUP_WORDS;
  localparam int  ROUND_BLOCKS   = PARTITIONS * CONTEXTS;
  localparam int  SETUP_LINES    = 2048;
  localparam int  STREAM_LINES   = 32768;
  localparam int  EXPECT_LINES   = 32768;
  localparam int  BLOCK_LIMIT    = 8192;
  localparam int  ROUND_LIMIT    = 64;
  localparam int  ERROR_LIMIT    = 10;
  localparam int  REG_TIMEOUT    = 400;
  localparam int  STATUS_POLLS   = 80;
  localparam int  PROGRESS_LIMIT = 12000;

  // A reset reaches the ports through a synchronizer and the reset
  // distribution registers, so the port checks start this many dsp_clk
  // falling edges after the pin falls. The design takes five.
  localparam int  RESET_LAG      = 8;

  // The specification's own bound for the same window, in dsp_clk cycles
  // from the fall of dsp_rst_n. Only the reset_window run applies it.
  localparam real SPEC_RESET_CYCLES = 4.0;

  // Group grid. A partition leaves a dsp_clk reset on the fifth rising edge
  // after the first one that samples dsp_rst_n high (two synchronizer
  // stages, the reset root, the distribution register and the partition's
  // input register), and its group schedule counts cycles in fours from
  // there: a start is decided only in its cycles 4m + 1. The steps run from
  // three cycles later for 1,024 cycles, the swap is C + 1 cycles after them,
  // and the first beat is on map_data six cycles after the swap
  // (specification, sections 4.2 and 5). So the first beat after every
  // dsp_clk reset lies on a fixed phase of four, whatever the traffic. A
  // schedule that runs one cycle out of phase with the reset moves it.
  localparam int  PART_RESET_EDGES = 5;
  localparam int  START_PHASE      = 1;
  localparam int  START_TO_BEAT    = 3 + CODEWORD_LENGTH * 4 + CONTEXTS + 1 + 6;
  localparam int  FIRST_BEAT_PHASE = (PART_RESET_EDGES + START_PHASE + START_TO_BEAT) % 4;

  // reg_ack must be low from this long after either reset pin falls, which
  // is the shortest reset, until the first reg_clk cycle after it ends.
  localparam real ACK_CLEAR_NS   = 32.0;
  localparam real MIN_RESET_NS   = 32.0;
  localparam real EDGE_GUARD_NS  = 0.02;

  localparam logic [31:0] COMP_LOW_MASK  = 32'h07FF_FFFF;
  localparam logic [31:0] COMP_HIGH_MASK = 32'h1FFF_FFFF;
  localparam logic [31:0] INTERVAL_MASK  = 32'h7FFF_FFFF;
  localparam logic [31:0] INFO_VALUE     = 32'(LANES) | (32'(WIDTH) << 8);
  localparam logic [31:0] FLAGS_ALL      = 32'h0000_001F;
  localparam logic [31:0] STATUS_BUSY    = 32'h0000_0010;
  localparam logic [31:0] IN_USE         = 32'h0000_0001;
  localparam logic [31:0] INVALID        = 32'h0000_0002;
  localparam logic [31:0] UNMAPPED       = 32'h0000_0010;
  localparam logic [31:0] PARITY_COMP    = 32'h0000_0004;
  localparam logic [31:0] PARITY_INTV    = 32'h0000_0008;

  localparam int FEED_OFF     = 0;
  localparam int FEED_FULL    = 1;
  localparam int FEED_RANDOM  = 2;
  localparam int FEED_BURSTS  = 3;

  localparam int READY_LOW    = 0;
  localparam int READY_HIGH   = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_BURSTS = 3;

  localparam int RESET_DSP    = 1;
  localparam int RESET_REG    = 2;
  localparam int RESET_BOTH   = 3;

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
  logic                   scan_en;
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
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  // Run settings, random numbers and errors
  // ==========================================================================

  string       test_name;
  string       case_root;
  int          seed;
  real         dsp_period_ns;
  real         reg_period_ns;
  real         dsp_high_ns;
  real         dsp_low_ns;
  real         reg_high_ns;
  real         reg_low_ns;
  real         reg_offset_ns;
  real         watchdog_us;
  logic [31:0] random_state;
  int          error_count;
  longint      dsp_cycle;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    logic [31:0] value;
    value = random_word();
    return low + int'(value % 32'(high - low + 1));
  endfunction

  function automatic bit random_chance(input int percent);
    return random_range(0, 99) < percent;
  endfunction

  function automatic real random_real(input real low, input real high);
    return low + (high - low) * real'(random_range(0, 1000)) / 1000.0;
  endfunction

  function automatic logic [63:0] random_long();
    logic [31:0] upper;
    logic [31:0] lower;
    upper = random_word();
    lower = random_word();
    return {upper, lower};
  endfunction

  function automatic void fail(input string message);
    error_count = error_count + 1;
    $display("BENCH FAIL at %0.3f ns, dsp cycle %0d: %s", $realtime, dsp_cycle, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("BENCH FAIL: stopped after %0d errors", error_count);
      $finish;
    end
  endfunction

  function automatic void fatal(input string message);
    error_count = error_count + 1;
    $display("BENCH FAIL at %0.3f ns, dsp cycle %0d: %s", $realtime, dsp_cycle, message);
    $display("BENCH FAIL: run stopped");
    $finish;
  endfunction

  function automatic logic [31:0] with_parity(input logic [31:0] value);
    return {^value[30:0], value[30:0]};
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Keeps a moment that the bench chooses (a reset edge, say) off every
  // clock edge, so that no race decides which side of the edge it falls.
  function automatic bit near_edge(input real moment);
    real phase;
    phase = moment - dsp_period_ns * $floor(moment / dsp_period_ns);
    if (phase < EDGE_GUARD_NS || dsp_period_ns - phase < EDGE_GUARD_NS) return 1;
    if (phase > dsp_low_ns - EDGE_GUARD_NS && phase < dsp_low_ns + EDGE_GUARD_NS) return 1;
    phase = moment - reg_offset_ns;
    phase = phase - reg_period_ns * $floor(phase / reg_period_ns);
    if (phase < EDGE_GUARD_NS || reg_period_ns - phase < EDGE_GUARD_NS) return 1;
    if (phase > reg_high_ns - EDGE_GUARD_NS && phase < reg_high_ns + EDGE_GUARD_NS) return 1;
    return 0;
  endfunction

  // Sign-off may start every variable at random, the bench's own included,
  // so the clocks wait for a flag that starts at zero.
  bit clocks_on = 1'b0;

  initial begin
    wait (clocks_on);
    forever begin
      #(dsp_low_ns);
      dsp_clk = 1'b1;
      #(dsp_high_ns);
      dsp_clk = 1'b0;
    end
  end

  initial begin
    wait (clocks_on);
    #(reg_offset_ns);
    forever begin
      reg_clk = 1'b1;
      #(reg_high_ns);
      reg_clk = 1'b0;
      #(reg_low_ns);
    end
  end

  // ==========================================================================
  // Test cases
  // ==========================================================================

  string       case_name;
  logic [47:0] setup_lines  [SETUP_LINES];
  logic [63:0] stream_words [STREAM_LINES];
  logic [63:0] expect_beats [EXPECT_LINES];
  logic [31:0] case_sizes   [5];
  int          setup_count;
  int          stream_count;
  int          expect_count;
  int          switch_word;
  logic [31:0] switch_ctrl;
  logic [31:0] case_ctrl;
  bit          mode_used    [4];
  logic [8:0]  row_k        [256];
  bit          row_in_case  [256];
  int          block_count;
  int          block_start  [BLOCK_LIMIT];
  int          block_row    [BLOCK_LIMIT];
  int          block_k      [BLOCK_LIMIT];

  localparam logic [63:0] FILL_WORD = 64'hA5C3_5A3C_0FF0_E11E;

  task automatic load_case(input string name);
    string folder;
    folder = {case_root, "/", name};
    case_name = name;
    for (int i = 0; i < 5; i++) begin
      case_sizes[i] = 32'hBAD0_0000;
    end
    $readmemh({folder, "/sizes.hex"}, case_sizes);
    for (int i = 0; i < 5; i++) begin
      if (case_sizes[i] == 32'hBAD0_0000) fatal($sformatf("case %s: sizes.hex is missing or short", name));
    end
    setup_count  = int'(case_sizes[0]);
    stream_count = int'(case_sizes[1]);
    expect_count = int'(case_sizes[2]);
    switch_word  = (case_sizes[3] == 32'hFFFF_FFFF) ? -1 : int'(case_sizes[3]);
    switch_ctrl  = case_sizes[4];
    if (setup_count < 1 || setup_count > SETUP_LINES) fatal($sformatf("case %s: %0d setup lines", name, setup_count));
    if (stream_count < 1 || stream_count > STREAM_LINES) fatal($sformatf("case %s: %0d stream words", name, stream_count));
    if (expect_count < 1 || expect_count > EXPECT_LINES) fatal($sformatf("case %s: %0d beats", name, expect_count));
    if (switch_word >= stream_count) fatal($sformatf("case %s: switch word %0d", name, switch_word));

    setup_lines[setup_count - 1]   = 48'hFFFF_FFFF_FFFF;
    stream_words[stream_count - 1] = FILL_WORD;
    expect_beats[expect_count - 1] = FILL_WORD;
    $readmemh({folder, "/setup.hex"}, setup_lines);
    $readmemh({folder, "/stream.hex"}, stream_words);
    $readmemh({folder, "/expect.hex"}, expect_beats);
    if (setup_lines[setup_count - 1] == 48'hFFFF_FFFF_FFFF) fatal($sformatf("case %s: setup.hex is short", name));
    if (stream_words[stream_count - 1] == FILL_WORD) fatal($sformatf("case %s: stream.hex is short", name));
    if (expect_beats[expect_count - 1] == FILL_WORD) fatal($sformatf("case %s: expect.hex is short", name));

    scan_setup();
    parse_blocks();
    $display("case %s: %0d setup writes, %0d words, %0d blocks, %0d beats, switch word %0d",
             name, setup_count, stream_count, block_count, expect_count, switch_word);
  endtask

  // Rows, bit counts and modes named by the setup file
  task automatic scan_setup();
    logic [15:0] address;
    logic [31:0] data;
    int          row;
    for (int i = 0; i < 4; i++) begin
      mode_used[i] = 0;
    end
    for (int i = 0; i < 256; i++) begin
      row_in_case[i] = 0;
    end
    case_ctrl = '0;
    for (int i = 0; i < setup_count; i++) begin
      address = setup_lines[i][47:32];
      data    = setup_lines[i][31:0];
      if (address >= ADDR_COMP_BASE && address < ADDR_COMP_BASE + 16'd512 && address[0]) begin
        row = int'(16'(address - ADDR_COMP_BASE)) >> 1;
        row_k[row] = data[8:0];
        row_in_case[row] = 1;
      end
      if (address == ADDR_CTRL) case_ctrl = data;
    end
    if (setup_lines[setup_count - 1][47:32] != ADDR_CTRL) fatal($sformatf("case %s: the setup does not end with CTRL", case_name));
    mode_used[case_ctrl[2:1]] = 1;
    if (switch_word >= 0) mode_used[switch_ctrl[2:1]] = 1;
  endtask

  function automatic int stream_bits(input int position, input int width);
    int value;
    int bit_index;
    value = 0;
    for (int i = 0; i < width; i++) begin
      bit_index = position + i;
      if (stream_words[bit_index / 64][bit_index % 64]) value = value | (1 << i);
    end
    return value;
  endfunction

  // Block boundaries as the splitter must find them
  task automatic parse_blocks();
    int position;
    int total;
    int mode;
    int prefix;
    int row;
    int k;
    position = 0;
    total = 64 * stream_count;
    mode = int'(case_ctrl[2:1]);
    block_count = 0;
    while (position + 6 <= total && block_count < BLOCK_LIMIT) begin
      if (switch_word >= 0 && position >= 64 * switch_word) mode = int'(switch_ctrl[2:1]);
      prefix = stream_bits(position, 6);
      row = 64 * mode + prefix;
      if (!row_in_case[row]) fatal($sformatf("case %s: block %0d uses row %0d, which the setup leaves out", case_name, block_count, row));
      k = int'(row_k[row]);
      if (position + 6 + k > total) break;
      block_start[block_count] = position;
      block_row[block_count] = row;
      block_k[block_count] = k;
      block_count = block_count + 1;
      position = position + 6 + k;
    end
    if (position != total) fatal($sformatf("case %s: the stream ends %0d bits into a block", case_name, total - position));
    if (WORDS_PER_CODEWORD * block_count != expect_count) fatal($sformatf("case %s: %0d blocks for %0d beats", case_name, block_count, expect_count));
  endtask

  function automatic int block_of_bit(input int position);
    for (int n = 0; n < block_count; n++) begin
      if (block_start[n] + 6 + block_k[n] > position) return n;
    end
    return block_count;
  endfunction

  // A block is held in flight when the words up to its prefix are in and its
  // first payload word is not.
  function automatic int hold_word(input int block);
    return (block_start[block] + 6 + 63) / 64;
  endfunction

  function automatic bit can_hold(input int block);
    int first_end;
    if (block_k[block] == 0) return 0;
    first_end = block_start[block] + 6 + ((block_k[block] < 64) ? block_k[block] : 64);
    return 64 * hold_word(block) < first_end;
  endfunction

  // ==========================================================================
  // Table and register shadows
  // ==========================================================================

  logic [31:0] low_shadow      [256];
  logic [31:0] high_shadow     [256];
  bit          row_known       [256];
  logic [31:0] interval_shadow [256];
  bit          interval_known  [256];
  logic [31:0] ctrl_shadow;
  int          setup_writes;

  // ==========================================================================
  // Register host
  // ==========================================================================

  bit      host_read;
  bit      host_busy;
  realtime host_ack_time;
  int      host_repeats = 0;

  task automatic host_scramble();
    logic [31:0] value;
    value = random_word();
    reg_write = value[0];
    reg_addr = value[31:16];
    reg_wdata = random_word();
  endtask

  task automatic host_start(input bit write, input logic [15:0] address, input logic [31:0] data);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    host_read = !write;
    host_busy = 1;
    reg_req = 1'b1;
  endtask

  // The host shares reg_rst_n with the port, so a reset cuts its request.
  task automatic host_finish(output logic [31:0] read_data, output bit cut);
    int waited;
    cut = 0;
    read_data = '0;
    waited = 0;
    forever begin
      @(negedge reg_clk);
      if (reg_ack) break;
      if (!reg_rst_n) begin
        cut = 1;
        break;
      end
      waited = waited + 1;
      if (waited > REG_TIMEOUT) fatal($sformatf("no reg_ack for access to %h", reg_addr));
    end
    if (cut) begin
      reg_req = 1'b0;
      host_scramble();
      wait (reg_rst_n);
      host_busy = 0;
      host_repeats = host_repeats + 1;
      return;
    end
    host_ack_time = $realtime;
    read_data = reg_rdata;
    reg_req = 1'b0;
    host_scramble();
    waited = 0;
    while (reg_ack) begin
      @(negedge reg_clk);
      waited = waited + 1;
      if (waited > REG_TIMEOUT) fatal("reg_ack stays high after reg_req fell");
    end
    host_busy = 0;
  endtask

  // Every transfer runs in the one process below and not in its caller.
  // The simulator copies a task's body into each call, and the handshake
  // in every call made the bench slow to compile.
  bit          host_job = 1'b0;
  bit          host_job_write;
  logic [15:0] host_job_address;
  logic [31:0] host_job_data;
  logic [31:0] host_job_result;

  initial begin
    bit cut;
    forever begin
      wait (host_job);
      forever begin
        host_start(host_job_write, host_job_address, host_job_data);
        host_finish(host_job_result, cut);
        if (!cut) break;
      end
      host_job = 1'b0;
    end
  end

  // Starts at once, for the access in the first cycle after a reset
  task automatic reg_transfer_now(input bit write, input logic [15:0] address, input logic [31:0] data,
                                  output logic [31:0] read_data);
    host_job_write = write;
    host_job_address = address;
    host_job_data = data;
    host_job = 1'b1;
    wait (!host_job);
    read_data = host_job_result;
  endtask

  task automatic reg_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                              output logic [31:0] read_data);
    @(negedge reg_clk);
    reg_transfer_now(write, address, data, read_data);
  endtask

  task automatic reg_write_word(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_transfer(1, address, data, unused);
    if (address == ADDR_CTRL) ctrl_shadow = data & 32'h7;
  endtask

  task automatic reg_read_word(input logic [15:0] address, output logic [31:0] data);
    reg_transfer(0, address, '0, data);
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read_word(address, data);
    if (data !== expected) fail($sformatf("%s: read %h from %h, expected %h", what, data, address, expected));
  endtask

  task automatic expect_flags(input logic [31:0] expected, input string what);
    expect_read(ADDR_FLAGS, expected, {"FLAGS after ", what});
  endtask

  task automatic clear_flags(input logic [31:0] bits);
    reg_write_word(ADDR_FLAGS, bits);
  endtask

  task automatic expect_status(input logic [31:0] expected, input logic [31:0] mask, input string what);
    logic [31:0] data;
    reg_read_word(ADDR_STATUS, data);
    if ((data & mask) !== (expected & mask)) fail($sformatf("STATUS %s: read %h, expected %h under mask %h", what, data, expected, mask));
  endtask

  // Polls STATUS until the masked bits match; fails after STATUS_POLLS reads.
  task automatic wait_status(input logic [31:0] expected, input logic [31:0] mask, input string what);
    logic [31:0] data;
    for (int poll = 0; poll < STATUS_POLLS; poll++) begin
      reg_read_word(ADDR_STATUS, data);
      if ((data & mask) === (expected & mask)) return;
    end
    fail($sformatf("STATUS %s: still %h, waited for %h under mask %h", what, data, expected, mask));
  endtask

  // ==========================================================================
  // Table access
  // ==========================================================================

  function automatic logic [31:0] junk_parity(input logic [31:0] value);
    logic [31:0] noise;
    noise = random_word();
    return {noise[7], value[30:0]};
  endfunction

  task automatic select_partition(input int partition);
    reg_write_word(ADDR_READ_PART, 32'(partition));
  endtask

  task automatic write_row(input int row, input logic [31:0] low, input logic [31:0] high);
    reg_write_word(ADDR_COMP_BASE + 16'(2 * row), junk_parity(low));
    reg_write_word(ADDR_COMP_BASE + 16'(2 * row + 1), junk_parity(high));
  endtask

  task automatic check_row(input int partition, input int row, input string what);
    if (!row_known[row]) fatal($sformatf("bench: row %0d read before it was written", row));
    select_partition(partition);
    expect_read(ADDR_COMP_BASE + 16'(2 * row), with_parity(low_shadow[row]), $sformatf("%s, partition %0d row %0d low", what, partition, row));
    expect_read(ADDR_COMP_BASE + 16'(2 * row + 1), with_parity(high_shadow[row]), $sformatf("%s, partition %0d row %0d high", what, partition, row));
  endtask

  task automatic check_interval(input int partition, input int step, input string what);
    if (!interval_known[step]) fatal($sformatf("bench: interval %0d read before it was written", step));
    select_partition(partition);
    expect_read(ADDR_INTV_BASE + 16'(step), with_parity(interval_shadow[step]), $sformatf("%s, partition %0d interval %0d", what, partition, step));
  endtask

  // Writes a row, checks the flags that the write must raise, clears them and
  // reads the row back from a random partition.
  task automatic row_write_expect(input int row, input logic [31:0] low, input logic [31:0] high,
                                  input logic [31:0] flags, input string what);
    write_row(row, low, high);
    expect_flags(flags, what);
    if (flags == 0) begin
      low_shadow[row] = low & COMP_LOW_MASK;
      high_shadow[row] = high & COMP_HIGH_MASK;
      row_known[row] = 1;
    end else begin
      clear_flags(flags);
      expect_flags(0, {what, " and the clear"});
    end
    if (row_known[row]) check_row(random_range(0, PARTITIONS - 1), row, what);
  endtask

  task automatic interval_write_expect(input int step, input logic [31:0] value, input logic [31:0] flags,
                                       input string what);
    reg_write_word(ADDR_INTV_BASE + 16'(step), junk_parity(value));
    expect_flags(flags, what);
    if (flags == 0) begin
      interval_shadow[step] = value & INTERVAL_MASK;
      interval_known[step] = 1;
    end else begin
      clear_flags(flags);
      expect_flags(0, {what, " and the clear"});
    end
    check_interval(random_range(0, PARTITIONS - 1), step, what);
  endtask

  function automatic logic [31:0] row_low(input int n0, input int n1, input int n2);
    return 32'(n0) | (32'(n1) << 9) | (32'(n2) << 18);
  endfunction

  function automatic logic [31:0] row_high(input int k, input int r0);
    return 32'(k) | (32'(r0) << 9);
  endfunction

  // A valid row that codes and cuts differently: n0 and n1 swap, R0 moves
  // and k changes by one.
  function automatic logic [31:0] altered_low(input int row);
    logic [31:0] low;
    low = low_shadow[row];
    if (low[8:0] == low[17:9]) return row_low(int'(low[8:0]) + 1, int'(low[17:9]) - 1, int'(low[26:18]));
    return {low[31:18], low[8:0], low[17:9]};
  endfunction

  function automatic logic [31:0] altered_high(input int row);
    return high_shadow[row] ^ (32'h1 << 19) ^ 32'h1;
  endfunction

  // ==========================================================================
  // Setup
  // ==========================================================================

  // Writes the case's tables and CTRL. Rows of modes that the case does not
  // use are left out, and words already in the tables are not written again.
  task automatic apply_setup();
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] staged;
    int          staged_row;
    int          row;
    int          step;
    setup_writes = 0;
    staged_row = -1;
    staged = '0;
    if (ctrl_shadow[0]) reg_write_word(ADDR_CTRL, ctrl_shadow & 32'h6);
    for (int i = 0; i < setup_count - 1; i++) begin
      address = setup_lines[i][47:32];
      data = setup_lines[i][31:0];
      if (address >= ADDR_COMP_BASE && address < ADDR_COMP_BASE + 16'd512) begin
        row = int'(16'(address - ADDR_COMP_BASE)) >> 1;
        if (!address[0]) begin
          staged = data;
          staged_row = row;
        end else begin
          if (staged_row != row) fatal($sformatf("case %s: high word of row %0d without its low word", case_name, row));
          if (mode_used[row / 64]) begin
            if (!row_known[row] || low_shadow[row] != (staged & COMP_LOW_MASK) || high_shadow[row] != (data & COMP_HIGH_MASK)) begin
              write_row(row, staged, data);
              low_shadow[row] = staged & COMP_LOW_MASK;
              high_shadow[row] = data & COMP_HIGH_MASK;
              row_known[row] = 1;
              setup_writes = setup_writes + 2;
            end
          end
          staged_row = -1;
        end
      end else if (address >= ADDR_INTV_BASE && address < ADDR_INTV_BASE + 16'd256) begin
        step = int'(16'(address - ADDR_INTV_BASE));
        if (!interval_known[step] || interval_shadow[step] != (data & INTERVAL_MASK)) begin
          reg_write_word(address, junk_parity(data));
          interval_shadow[step] = data & INTERVAL_MASK;
          interval_known[step] = 1;
          setup_writes = setup_writes + 1;
        end
      end else begin
        reg_write_word(address, data);
        setup_writes = setup_writes + 1;
      end
    end
    expect_flags(0, "the setup writes");
    reg_write_word(ADDR_CTRL, case_ctrl);
    setup_writes = setup_writes + 1;
    expect_read(ADDR_CTRL, case_ctrl, "CTRL after setup");
    $display("case %s: setup took %0d writes, at %0.1f ns", case_name, setup_writes, $realtime);
  endtask

  // ==========================================================================
  // Stream driver and output checker
  // ==========================================================================

  int          feed_style;
  int          feed_percent;
  int          feed_phase_left;
  bit          feed_phase_on;
  int          stream_limit;
  int          word_index;
  bit          stream_flush;
  int          ready_style;
  int          ready_percent;
  int          ready_phase_left;
  bit          ready_phase_on;
  int          beat_index;
  bit          case_active;
  bit          progress_check;
  int          idle_ready_cycles;
  longint      round_cycle [ROUND_LIMIT];
  bit          dsp_armed;
  bit          fec_ready_seen;
  bit          map_valid_seen;
  logic [63:0] map_data_seen;
  int          dsp_reset_low;
  int          dsp_reset_last;
  int          dsp_reset_after;
  bit          port_quiet;
  bit          gapless;
  bit          window_check;
  bit          window_reported;
  int          release_edges;
  bit          first_beat_due;
  int          first_beats_checked = 0;

  function automatic bit next_feed();
    if (feed_style == FEED_FULL) return 1;
    if (feed_style == FEED_RANDOM) return random_chance(feed_percent);
    if (feed_style == FEED_BURSTS) begin
      if (feed_phase_left == 0) begin
        feed_phase_on = !feed_phase_on;
        feed_phase_left = feed_phase_on ? random_range(100, 600) : random_range(50, 1000);
      end
      feed_phase_left = feed_phase_left - 1;
      return feed_phase_on && random_chance(feed_percent);
    end
    return 0;
  endfunction

  function automatic bit next_ready();
    if (ready_style == READY_HIGH) return 1;
    if (ready_style == READY_RANDOM) return random_chance(ready_percent);
    if (ready_style == READY_BURSTS) begin
      if (ready_phase_left == 0) begin
        ready_phase_on = !ready_phase_on;
        ready_phase_left = ready_phase_on ? random_range(30, 800) : random_range(100, 2000);
      end
      ready_phase_left = ready_phase_left - 1;
      return ready_phase_on && random_chance(ready_percent);
    end
    return 0;
  endfunction

  // Rising edges that sampled dsp_rst_n high since it last rose. The bench
  // keeps the pin's edges clear of the clock edges, so the design samples
  // the same value.
  always @(posedge dsp_clk) begin
    if (!dsp_rst_n) release_edges = 0;
    else release_edges = release_edges + 1;
  end

  // Every output is sampled on the falling edge, between the rising edges
  // that change it, and every input is driven there.
  always @(negedge dsp_clk) begin
    dsp_cycle = dsp_cycle + 1;

    // Reset window
    if (!dsp_rst_n) begin
      dsp_reset_low = dsp_reset_low + 1;
      dsp_reset_after = 0;
    end else if (dsp_reset_low > 0) begin
      dsp_reset_last = dsp_reset_low;
      dsp_reset_low = 0;
      dsp_reset_after = 1;
    end else if (dsp_reset_after > 0 && dsp_reset_after < 1000) begin
      dsp_reset_after = dsp_reset_after + 1;
    end
    port_quiet = (dsp_reset_low >= RESET_LAG) || (dsp_reset_after == 1 && dsp_reset_last >= RESET_LAG);

    // Transfers on the rising edge just passed
    if (fec_valid && fec_ready_seen) begin
      word_index = word_index + 1;
    end
    if (map_valid_seen && map_ready) begin
      if (beat_index % ROUND_BEATS == 0 && beat_index / ROUND_BEATS < ROUND_LIMIT) round_cycle[beat_index / ROUND_BEATS] = dsp_cycle;
      beat_index = beat_index + 1;
      idle_ready_cycles = 0;
    end

    // No port takes a transfer in reset
    if (port_quiet) begin
      if (fec_ready) fail("fec_ready is high during a dsp_clk reset");
      if (map_valid) fail("map_valid is high during a dsp_clk reset");
    end
    if (window_check && !window_reported && !dsp_rst_n
        && $realtime - dsp_fall_time >= SPEC_RESET_CYCLES * dsp_period_ns && (fec_ready || map_valid)) begin
      window_reported = 1;
      fail($sformatf("fec_ready %0d, map_valid %0d at %0.2f dsp_clk cycles after dsp_rst_n fell, expected both low from %0.0f cycles",
                     fec_ready, map_valid, ($realtime - dsp_fall_time) / dsp_period_ns, SPEC_RESET_CYCLES));
    end

    // A stalled beat stays, unless a reset clears it
    if (dsp_armed && map_valid_seen && !map_ready && dsp_reset_low == 0 && (dsp_reset_after == 0 || dsp_reset_after > 2)) begin
      if (!map_valid) fail($sformatf("map_valid fell before beat %0d was taken", beat_index));
      else if (map_data !== map_data_seen) fail($sformatf("map_data changed while beat %0d waited for map_ready", beat_index));
    end

    // Every beat on offer is the next expected one
    if (dsp_armed && map_valid) begin
      if (!case_active) fail("map_valid is high while no beat is due");
      else if (beat_index >= expect_count) fail($sformatf("extra beat %h after the %0d expected beats", map_data, expect_count));
      else if (map_data !== expect_beats[beat_index]) begin
        fail($sformatf("case %s beat %0d (block %0d, beat %0d of its codeword): got %h, expected %h",
                       case_name, beat_index, beat_index / WORDS_PER_CODEWORD, beat_index % WORDS_PER_CODEWORD,
                       map_data, expect_beats[beat_index]));
      end
    end
    map_valid_seen = map_valid;
    map_data_seen = map_data;

    // First beat after a dsp_clk reset, on the group grid
    if (!dsp_rst_n) begin
      first_beat_due = 1;
    end else if (dsp_armed && first_beat_due && map_valid) begin
      first_beat_due = 0;
      first_beats_checked = first_beats_checked + 1;
      if (release_edges % 4 != FIRST_BEAT_PHASE) begin
        fail($sformatf("first beat after a dsp_clk reset on rising edge %0d after dsp_rst_n rose, %0d modulo 4, expected %0d modulo 4: the group schedule is out of phase with the reset",
                       release_edges, release_edges % 4, FIRST_BEAT_PHASE));
      end
    end

    // With every beat ready, map_ready high leaves no idle cycle
    if (gapless && map_ready && beat_index < expect_count && !map_valid) begin
      fail($sformatf("idle cycle with map_ready high before beat %0d of %0d, every group complete", beat_index, expect_count));
    end

    // Progress
    if (progress_check && case_active && beat_index < expect_count && map_ready) begin
      idle_ready_cycles = idle_ready_cycles + 1;
      if (idle_ready_cycles > PROGRESS_LIMIT) fatal($sformatf("no beat for %0d cycles with map_ready high, %0d of %0d beats out, %0d of %0d words in",
                                                              PROGRESS_LIMIT, beat_index, expect_count, word_index, stream_count));
    end

    // Drive the next edge
    map_ready = next_ready();
    if (stream_flush) begin
      fec_valid = 1'b0;
      fec_data = random_long();
      word_index = 0;
      stream_flush = 0;
    end else if (!(fec_valid && !fec_ready_seen)) begin
      if (word_index < stream_limit && next_feed()) begin
        fec_valid = 1'b1;
        fec_data = stream_words[word_index];
      end else begin
        fec_valid = 1'b0;
        fec_data = random_long();
      end
    end
    fec_ready_seen = fec_ready;
  end

  task automatic wait_dsp(input int cycles);
    repeat (cycles) @(negedge dsp_clk);
  endtask

  task automatic wait_words(input int count);
    int waited;
    waited = 0;
    while (word_index < count) begin
      @(negedge dsp_clk);
      waited = waited + 1;
      if (waited > 4 * PROGRESS_LIMIT) fatal($sformatf("input stopped at word %0d of %0d", word_index, count));
    end
  endtask

  task automatic wait_beats(input int count);
    while (beat_index < count) begin
      @(negedge dsp_clk);
    end
  endtask

  // The driver takes the flush on its next falling edge, so the case starts
  // only after that.
  task automatic begin_case(input int limit, input int feed, input int ready);
    stream_flush = 1;
    wait (!stream_flush);
    beat_index = 0;
    idle_ready_cycles = 0;
    stream_limit = limit;
    feed_style = feed;
    ready_style = ready;
    for (int i = 0; i < ROUND_LIMIT; i++) begin
      round_cycle[i] = 0;
    end
    case_active = 1;
    progress_check = 1;
  endtask

  // Waits for the last beat, then checks that nothing more comes out and that
  // the block is idle.
  task automatic finish_case();
    stream_limit = stream_count;
    if (ready_style == READY_LOW) ready_style = READY_HIGH;
    wait_beats(expect_count);
    wait_dsp(400);
    if (word_index != stream_count) fail($sformatf("case %s: %0d of %0d words taken", case_name, word_index, stream_count));
    expect_status(0, 32'hFFFF_FFFF, "after the last beat");
    case_active = 0;
    $display("case %s: %0d beats checked, at %0.1f ns", case_name, beat_index, $realtime);
  endtask

  // ==========================================================================
  // Register port monitor
  // ==========================================================================

  bit          reg_armed;
  bit          req_at_edge;
  bit          ack_seen;
  logic [31:0] rdata_seen;
  realtime     dsp_fall_time;
  realtime     dsp_rise_time;
  realtime     reg_fall_time;
  realtime     reg_rise_time;
  realtime     last_reg_fall;
  int          resets_applied = 0;
  bit          pulse_pending;

  always @(posedge reg_clk) begin
    req_at_edge <= reg_req;
  end

  always @(negedge reg_clk) begin
    realtime now;
    bit      held;
    bit      released;
    bit      recent;
    now = $realtime;
    held = (!dsp_rst_n && now - dsp_fall_time >= ACK_CLEAR_NS) || (!reg_rst_n && now - reg_fall_time >= ACK_CLEAR_NS);
    released = (dsp_rise_time > last_reg_fall && dsp_rise_time - dsp_fall_time >= ACK_CLEAR_NS)
            || (reg_rise_time > last_reg_fall && reg_rise_time - reg_fall_time >= ACK_CLEAR_NS);
    recent = !dsp_rst_n || !reg_rst_n || now - dsp_rise_time < 40.0 || now - reg_rise_time < 40.0;
    if (reg_armed) begin
      if (reg_ack && held) fail("reg_ack is high during a reset");
      if (reg_ack && released) fail("reg_ack is high on the first reg_clk cycle after a reset");
      if (reg_ack && !ack_seen && !req_at_edge && !recent) fail("reg_ack rose while reg_req was low");
      if (!reg_ack && ack_seen && req_at_edge && !recent) fail("reg_ack fell while reg_req was still high");
      if (reg_ack && ack_seen && host_read && !recent && reg_rdata !== rdata_seen) fail("reg_rdata changed while reg_ack was high");
    end
    ack_seen = reg_ack;
    rdata_seen = reg_rdata;
    last_reg_fall = now;
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic clear_of_edges();
    while (near_edge($realtime)) begin
      #(EDGE_GUARD_NS);
    end
  endtask

  task automatic reset_pulse(input bit on_dsp, input bit on_reg, input real length_ns);
    real length;
    clear_of_edges();
    length = length_ns;
    while (near_edge($realtime + length)) begin
      length = length + EDGE_GUARD_NS;
    end
    if (on_dsp) begin
      dsp_rst_n = 1'b0;
      dsp_fall_time = $realtime;
    end
    if (on_reg) begin
      reg_rst_n = 1'b0;
      reg_fall_time = $realtime;
    end
    #(length);
    if (on_dsp) begin
      dsp_rst_n = 1'b1;
      dsp_rise_time = $realtime;
      ctrl_shadow = '0;
    end
    if (on_reg) begin
      reg_rst_n = 1'b1;
      reg_rise_time = $realtime;
    end
    resets_applied = resets_applied + 1;
    $display("reset %0d: dsp_rst_n %0d, reg_rst_n %0d, %0.3f ns, ended at %0.3f ns", resets_applied, on_dsp, on_reg, length, $realtime);
    pulse_pending = 0;
  endtask

  // The run starts in reset. The first access is in the first reg_clk cycle
  // after both resets end.
  task automatic start_run(input real reset_ns);
    logic [31:0] info;
    #(reset_ns);
    clear_of_edges();
    dsp_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    dsp_rise_time = $realtime;
    reg_rise_time = $realtime;
    dsp_armed = 1;
    reg_armed = 1;
    reg_transfer_now(0, ADDR_INFO, '0, info);
    if (info !== INFO_VALUE) fail($sformatf("INFO in the first cycle after reset: read %h, expected %h", info, INFO_VALUE));
  endtask

  task automatic end_run();
    $display("FIGURE cycles %0d", dsp_cycle);
    $display("run %s: %0d first beats after a dsp_clk reset on the group grid", test_name, first_beats_checked);
    $display("run %s: %0d register transfers repeated after reg_clk resets, %0d resets", test_name, host_repeats, resets_applied);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endtask

  // ==========================================================================
  // Register map checks
  // ==========================================================================

  task automatic check_register_map();
    logic [15:0] unmapped [10];
    unmapped = '{16'h0005, 16'h0007, 16'h0FFF, 16'h1200, 16'h13FF, 16'h1FFF, 16'h2100, 16'h2FFF, 16'h4001, 16'hFFFF};

    expect_read(ADDR_CTRL, 0, "CTRL after reset");
    expect_read(ADDR_STATUS, 0, "STATUS after reset");
    expect_read(ADDR_FLAGS, 0, "FLAGS after reset");
    expect_read(ADDR_READ_PART, 0, "READ_PART after reset");
    expect_read(ADDR_INFO, INFO_VALUE, "INFO");

    // Unmapped reads
    foreach (unmapped[i]) begin
      expect_read(unmapped[i], 0, "unmapped read");
    end
    expect_flags(0, "unmapped reads");

    // Unmapped and read-only writes, FLAGS write-one-to-clear
    reg_write_word(16'h0005, random_word());
    expect_flags(UNMAPPED, "a write to 0005");
    clear_flags(0);
    expect_flags(UNMAPPED, "a FLAGS write of zero");
    clear_flags(FLAGS_ALL & ~UNMAPPED);
    expect_flags(UNMAPPED, "a FLAGS write of the other bits");
    clear_flags(UNMAPPED);
    expect_flags(0, "the clear of unmapped");
    reg_write_word(ADDR_STATUS, 32'h1F);
    expect_flags(UNMAPPED, "a write to STATUS");
    expect_read(ADDR_STATUS, 0, "STATUS after a write to it");
    clear_flags(FLAGS_ALL);
    reg_write_word(ADDR_INFO, 0);
    expect_flags(UNMAPPED, "a write to INFO");
    expect_read(ADDR_INFO, INFO_VALUE, "INFO after a write to it");
    clear_flags(FLAGS_ALL);
    reg_write_word(16'h1200, 32'h0000_0101);
    expect_flags(UNMAPPED, "a write to 1200");
    clear_flags(FLAGS_ALL);
    reg_write_word(16'h2100, 32'h0000_0101);
    expect_flags(UNMAPPED, "a write to 2100");
    clear_flags(FLAGS_ALL);
    reg_write_word(16'h8000, 32'h0000_0007);
    expect_flags(UNMAPPED, "a write to 8000");
    expect_read(ADDR_CTRL, 0, "CTRL after a write to 8000");
    clear_flags(FLAGS_ALL);
    expect_flags(0, "the clears");

    // Control registers
    reg_write_word(ADDR_READ_PART, 5);
    expect_read(ADDR_READ_PART, 5, "READ_PART");
    reg_write_word(ADDR_READ_PART, 2);
    expect_read(ADDR_READ_PART, 2, "READ_PART");
    reg_write_word(ADDR_CTRL, 6);
    expect_read(ADDR_CTRL, 6, "CTRL");
    expect_read(ADDR_STATUS, 0, "STATUS with CTRL disabled");
    reg_write_word(ADDR_CTRL, 0);
    expect_read(ADDR_CTRL, 0, "CTRL");
    expect_flags(0, "control writes");
    clear_flags(FLAGS_ALL);
    expect_read(ADDR_READ_PART, 2, "READ_PART after writes to CTRL and FLAGS");
  endtask

  // Table words in several partitions, with the stored parity bit
  task automatic check_tables(input int partitions);
    int row;
    int step;
    for (int p = 0; p < partitions; p++) begin
      row = 64 * int'(case_ctrl[2:1]) + random_range(0, 63);
      step = random_range(0, 255);
      check_row((partitions == PARTITIONS) ? p : random_range(0, PARTITIONS - 1), row, "table read");
      check_interval(random_range(0, PARTITIONS - 1), step, "table read");
    end
  endtask

  // ==========================================================================
  // Test parts
  // ==========================================================================

  // Staged low words, refused and boundary rows, with the case's mode enabled
  // and no traffic
  task automatic idle_refusals();
    int active_row;
    int spare_row;
    int step;
    active_row = block_row[3];
    reg_write_word(ADDR_COMP_BASE + 16'(2 * active_row), altered_low(active_row));
    check_row(random_range(0, PARTITIONS - 1), active_row, "low word staged");
    expect_flags(0, "a staged low word");

    row_write_expect(active_row, low_shadow[active_row], altered_high(active_row), IN_USE, "a row of the active mode");
    write_row(active_row, row_low(100, 100, 57), high_shadow[active_row]);
    expect_flags(IN_USE | INVALID, "an invalid row of the active mode");
    clear_flags(IN_USE);
    expect_flags(INVALID, "a clear of refused_in_use alone");
    clear_flags(INVALID | UNMAPPED);
    expect_flags(0, "a clear of refused_invalid");
    check_row(random_range(0, PARTITIONS - 1), active_row, "an invalid row of the active mode");
    spare_row = 64 * ((int'(case_ctrl[2:1]) + 3) % 4) + random_range(0, 63);
    row_write_expect(spare_row, row_low(256, 0, 0), row_high(0, 1 << 19), 0, "a row with 256 counts and the lowest R0");
    row_write_expect(spare_row, row_low(100, 100, 57), row_high(3, 1 << 19), INVALID, "a row with 257 counts");
    row_write_expect(spare_row, row_low(0, 0, 256), row_high(7, (1 << 19) - 1), INVALID, "a row with R0 below 2^19");
    row_write_expect(spare_row, row_low(257, 0, 0), row_high(9, 1 << 18), INVALID, "a row with both faults");
    row_write_expect(spare_row, row_low(0, 0, 0), row_high(511, (1 << 20) - 1), 0, "a row with no counts and the highest R0");
    step = random_range(0, 255);
    interval_write_expect(step, interval_shadow[step] + 1, IN_USE, "an interval write while enabled");
  endtask

  // The case at full rate, with STATUS read halfway. With hold_first set,
  // the first block is first held in flight while no partition holds data.
  task automatic full_rate_pass(input bit hold_first);
    logic [31:0] data;
    logic [31:0] mode_bit;
    int          step;
    mode_bit = 32'h1 << case_ctrl[2:1];
    if (hold_first && !can_hold(0)) fatal($sformatf("case %s: block 0 cannot be held in flight", case_name));
    begin_case(hold_first ? hold_word(0) : stream_count, FEED_FULL, READY_HIGH);
    if (hold_first) begin
      wait_words(hold_word(0));
      wait_status(mode_bit, 32'hFFFF_FFFF, "with block 0 held and no partition busy");
      reg_write_word(ADDR_CTRL, case_ctrl & 32'h6);
      step = random_range(0, 255);
      interval_write_expect(step, interval_shadow[step] ^ 32'h8, IN_USE, "an interval write with a block in flight and no partition busy");
      row_write_expect(block_row[0], altered_low(block_row[0]), altered_high(block_row[0]), IN_USE, "a row of the disabled mode with block 0 in flight");
      expect_status(mode_bit, 32'hFFFF_FFFF, "with block 0 still held");
      reg_write_word(ADDR_CTRL, case_ctrl);
      stream_limit = stream_count;
    end
    wait_beats(expect_count / 2);
    reg_read_word(ADDR_STATUS, data);
    if (data[4] !== 1'b1 || (data & ~(STATUS_BUSY | (32'h1 << case_ctrl[2:1]))) != 0) begin
      fail($sformatf("STATUS during traffic of mode %0d: read %h", case_ctrl[2:1], data));
    end

    // Table reads wait for cycles without a lookup
    check_tables(3);
    finish_case();
    expect_flags(0, "the traffic");
  endtask

  // The case with random gaps, cut by a dsp_clk reset alone or by both
  // resets. The beats before the reset must be a prefix of the expected
  // ones. After it, the tables are kept and CTRL alone is written again.
  task automatic dsp_reset_pass(input int kind);
    int          cut_at;
    real         length;
    cut_at = random_range(200, expect_count / 2);
    feed_percent = 85;
    ready_percent = 75;
    begin_case(stream_count, FEED_RANDOM, READY_RANDOM);
    wait_beats(cut_at);
    #(random_real(0.0, 2.0));
    length = (kind == RESET_BOTH) ? MIN_RESET_NS : random_real(MIN_RESET_NS, MIN_RESET_NS + 16.0);
    pulse_pending = 1;
    fork
      reset_pulse(1, kind == RESET_BOTH, length);
    join_none
    wait_dsp(RESET_LAG + 1);
    $display("reset kind %0d of %0.3f ns after %0d beats", kind, length, beat_index);
    case_active = 0;
    progress_check = 0;
    stream_limit = 0;
    stream_flush = 1;
    wait (!pulse_pending);
    after_dsp_reset();
  endtask

  // Registers in the first cycles after a dsp_clk reset, then CTRL alone
  // written again
  task automatic after_dsp_reset();
    logic [31:0] data;
    reg_transfer_now(0, ADDR_CTRL, '0, data);
    if (data !== 0) fail($sformatf("CTRL in the first cycle after a dsp_clk reset: %h", data));
    expect_read(ADDR_FLAGS, 0, "FLAGS after a dsp_clk reset");
    expect_read(ADDR_STATUS, 0, "STATUS after a dsp_clk reset");
    expect_read(ADDR_READ_PART, 0, "READ_PART after a dsp_clk reset");
    check_tables(2);
    apply_setup();
    if (setup_writes != 1) fail($sformatf("%0d setup writes after a dsp_clk reset, expected CTRL alone", setup_writes));
  endtask

  // Small and zero k, cut by both resets, then again with random input gaps
  // and output stalls
  task automatic smallk_part();
    load_case("smallk");
    apply_setup();
    dsp_reset_pass(RESET_BOTH);
    feed_percent = 60;
    ready_percent = 60;
    begin_case(stream_count, FEED_RANDOM, READY_RANDOM);
    finish_case();
    expect_flags(0, "the traffic");
  endtask

  // Slack-band rows under an output stall of 4,000 cycles, with refusals
  // while it lasts
  task automatic slack_part();
    int     row;
    int     step;
    longint stall_start;
    load_case("slack");
    apply_setup();
    begin_case(stream_count, FEED_FULL, READY_HIGH);
    wait_beats(300);
    ready_style = READY_LOW;
    stall_start = dsp_cycle;
    wait_dsp(1500);

    // Data held in the partitions, nothing in flight
    expect_status(STATUS_BUSY, 32'hFFFF_FFFF, "during the output stall");
    row = block_row[block_count - 1];
    step = random_range(0, 255);
    row_write_expect(row, low_shadow[row], altered_high(row), IN_USE, "a row of the active mode during the stall");
    row_write_expect(row, row_low(200, 50, 7), high_shadow[row], IN_USE | INVALID, "an invalid row of the active mode during the stall");
    interval_write_expect(step, interval_shadow[step] ^ 32'h40, IN_USE, "an interval write while enabled");
    reg_write_word(ADDR_CTRL, case_ctrl & 32'h6);
    interval_write_expect(step, interval_shadow[step] ^ 32'h40, IN_USE, "an interval write while busy");
    row_write_expect(row, low_shadow[row], high_shadow[row], 0, "a row of the disabled mode during the stall");
    expect_status(STATUS_BUSY, 32'hFFFF_FFFF, "during the output stall, disabled");
    reg_write_word(ADDR_CTRL, case_ctrl);
    while (dsp_cycle - stall_start < 4000) begin
      @(negedge dsp_clk);
    end
    expect_status(STATUS_BUSY, 32'hFFFF_FFFF, "at the end of the output stall");

    // Release with random stalls
    ready_percent = 50;
    ready_style = READY_RANDOM;
    finish_case();
    expect_flags(0, "the traffic");
  endtask

  // Long and one-word blocks by context, so that the bit stores of a
  // partition fill unevenly. The stream ends with one group of partition 0,
  // and the output is held inside it once every lane is idle.
  task automatic uneven_part();
    int          step;
    logic [31:0] entry;
    load_case("uneven");
    if (block_count % ROUND_BLOCKS != CONTEXTS) fatal("uneven must end with a single group of partition 0");
    apply_setup();
    step = random_range(0, 255);
    entry = interval_shadow[step];
    begin_case(stream_count, FEED_FULL, READY_HIGH);

    // Last group held in its read bank
    wait_beats(expect_count - GROUP_WORDS / 2);
    ready_style = READY_LOW;
    wait_words(stream_count);
    wait_dsp(300);
    expect_status(STATUS_BUSY, 32'hFFFF_FFFF, "with the last group unread");
    reg_write_word(ADDR_CTRL, case_ctrl & 32'h6);
    interval_write_expect(step, entry ^ 32'h20, IN_USE, "an interval write with the last group unread");

    // Drained
    ready_style = READY_HIGH;
    wait_beats(expect_count);
    wait_dsp(50);
    expect_status(0, 32'hFFFF_FFFF, "once the last group has left");
    interval_write_expect(step, entry ^ 32'h20, 0, "an interval write once the output has drained");
    interval_write_expect(step, entry, 0, "the interval entry written back");
    reg_write_word(ADDR_CTRL, case_ctrl);
    finish_case();
    expect_flags(0, "the traffic");
  endtask

  // Mode change with the last block of the old mode in flight under an
  // output stall
  task automatic modeswitch_part();
    int old_mode;
    int new_mode;
    int last_old;
    int row_old;
    int row_new;
    int step;
    load_case("modeswitch");
    if (switch_word < 0) fatal("modeswitch has no switch word");
    apply_setup();
    old_mode = int'(case_ctrl[2:1]);
    new_mode = int'(switch_ctrl[2:1]);
    last_old = block_of_bit(64 * switch_word) - 1;
    if (!can_hold(last_old)) fatal($sformatf("block %0d before the switch cannot be held in flight", last_old));
    row_old = block_row[last_old];
    row_new = 64 * new_mode + random_range(0, 63);
    step = random_range(0, 255);

    // Old mode up to the prefix of its last block
    feed_percent = 80;
    ready_percent = 70;
    begin_case(hold_word(last_old), FEED_RANDOM, READY_RANDOM);
    wait_words(hold_word(last_old));
    wait_status(32'h1 << old_mode, 32'h1 << old_mode, $sformatf("with block %0d held", last_old));

    // Stall the output, switch, and try the tables
    ready_style = READY_LOW;
    wait_dsp(200);
    reg_write_word(ADDR_CTRL, switch_ctrl);
    expect_read(ADDR_CTRL, switch_ctrl, "CTRL after the switch");
    expect_status(32'h1 << old_mode, (32'h1 << old_mode) | (32'h1 << new_mode), "after the switch with the old block in flight");
    row_write_expect(row_old, altered_low(row_old), altered_high(row_old), IN_USE, "a row of the old mode with a block in flight");
    row_write_expect(row_new, low_shadow[row_new], altered_high(row_new), IN_USE, "a row of the new mode");
    interval_write_expect(step, interval_shadow[step] + 1, IN_USE, "an interval write after the switch");

    // New mode
    stream_limit = stream_count;
    feed_style = FEED_FULL;
    ready_percent = 80;
    ready_style = READY_BURSTS;
    wait_status(0, 32'h1 << old_mode, "until the old mode drains");
    row_write_expect(row_old, altered_low(row_old), altered_high(row_old), 0, "a row of the drained old mode");
    finish_case();
    expect_flags(0, "the traffic");
  endtask

  // Long input gaps, CTRL.enable cleared with a block in flight, and
  // reg_clk resets cutting register transfers while the data flows
  task automatic mixed_part();
    int          mode;
    int          held_block;
    int          row;
    int          step;
    logic [31:0] data;
    logic [31:0] part;
    int          action;
    load_case("mixed");
    apply_setup();
    mode = int'(case_ctrl[2:1]);
    held_block = -1;
    for (int n = ROUND_BLOCKS + 5; n < block_count - 1; n++) begin
      if (held_block < 0 && can_hold(n) && can_hold(n + 1) && n % CONTEXTS != 0 && (n + 1) % CONTEXTS != 0) held_block = n;
    end
    if (held_block < 0) fatal("mixed has no two blocks in a row that can be held in flight");
    row = block_row[held_block];
    step = random_range(0, 255);

    // Up to the prefix of the held block
    feed_percent = 90;
    ready_percent = 60;
    begin_case(hold_word(held_block), FEED_BURSTS, READY_RANDOM);
    wait_words(hold_word(held_block));
    wait_status((32'h1 << mode) | STATUS_BUSY, (32'h1 << mode) | STATUS_BUSY, $sformatf("with block %0d held", held_block));

    // Disabled with the block in flight
    reg_write_word(ADDR_CTRL, case_ctrl & 32'h6);
    row_write_expect(row, altered_low(row), high_shadow[row], IN_USE, "a row of the disabled mode with a block in flight");
    interval_write_expect(step, interval_shadow[step] ^ 32'h100, IN_USE, "an interval write with a block in flight");

    // The block completes, the next one must not start
    stream_limit = hold_word(held_block + 1);
    wait_words(hold_word(held_block + 1));
    wait_status(STATUS_BUSY, 32'hFFFF_FFFF, "once the held block loads");
    wait_dsp(300);
    expect_status(STATUS_BUSY, 32'hFFFF_FFFF, "with CTRL.enable low and a prefix waiting");
    row = block_row[held_block + 1];
    row_write_expect(row, low_shadow[row], high_shadow[row], 0, "a row of the disabled mode with none in flight");
    interval_write_expect(step, interval_shadow[step] ^ 32'h100, IN_USE, "an interval write while busy");

    // Enabled again, then register traffic cut by reg_clk resets
    reg_write_word(ADDR_CTRL, case_ctrl);
    wait_status(32'h1 << mode, 32'h1 << mode, "once CTRL.enable is set again");
    stream_limit = stream_count;
    feed_style = FEED_BURSTS;
    ready_percent = 85;
    while (beat_index < expect_count - 300) begin
      action = random_range(0, 3);
      if (!pulse_pending && random_chance(40)) begin
        pulse_pending = 1;
        fork
          begin
            #(random_real(0.5, 60.0));
            reset_pulse(0, 1, random_real(MIN_RESET_NS, MIN_RESET_NS + 8.0));
          end
        join_none
      end
      case (action)
        0: begin
          reg_read_word(ADDR_STATUS, data);
          if ((data[3:0] & ~(4'h1 << mode)) != 0) fail($sformatf("STATUS shows another mode in flight: %h", data));
        end
        1: expect_read(ADDR_CTRL, case_ctrl, "CTRL across reg_clk resets");
        2: expect_read(ADDR_INFO, INFO_VALUE, "INFO across reg_clk resets");
        default: begin
          part = 32'(random_range(0, PARTITIONS - 1));
          reg_write_word(ADDR_READ_PART, part);
          expect_read(ADDR_READ_PART, part, "READ_PART across reg_clk resets");
        end
      endcase
      wait_dsp(random_range(0, 300));
    end
    wait (!pulse_pending);

    // Idle host: a reset, then an access in the first cycle after it
    wait_dsp(20);
    reset_pulse(0, 1, MIN_RESET_NS);
    reg_transfer_now(0, ADDR_CTRL, '0, data);
    if (data !== case_ctrl) fail($sformatf("CTRL in the first cycle after a reg_clk reset: %h", data));
    finish_case();
    expect_flags(0, "the traffic");
  endtask

  // A reset of one kind in one phase of a CTRL write or an INFO read. A
  // dsp_clk reset must keep reg_ack low and carry out a request still held
  // when it ends. A reg_clk reset cuts the request and the host repeats it.
  task automatic reset_in_transfer(input int kind, input int phase, input bit write);
    logic [15:0] address;
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] expected;
    bit          cut;
    bit          on_dsp;
    bit          on_reg;
    real         length;
    on_dsp = (kind & RESET_DSP) != 0;
    on_reg = (kind & RESET_REG) != 0;
    length = (phase > 3) ? random_real(MIN_RESET_NS, MIN_RESET_NS + 24.0) : MIN_RESET_NS;
    address = write ? ADDR_CTRL : ADDR_INFO;
    value = write ? 32'(random_range(1, 3)) << 1 : 32'h0;
    @(negedge reg_clk);
    host_start(write, address, value);
    pulse_pending = 1;
    fork
      begin
        case (phase)
          0: #(random_real(0.2, 3.0));
          1: begin
            @(posedge reg_clk);
            #(random_real(0.5, 7.5));
          end
          2: begin
            wait (reg_ack);
            #(random_real(0.2, 3.0));
          end
          3: begin
            wait (reg_ack);
            wait (!reg_req);
            #(random_real(0.5, 12.0));
          end
          default: #(random_real(0.0, 80.0));
        endcase
        reset_pulse(on_dsp, on_reg, length);
      end
    join_none
    forever begin
      host_finish(data, cut);
      if (!cut) break;
      host_start(write, address, value);
    end
    if (!write && data !== INFO_VALUE) fail($sformatf("INFO read with reset kind %0d in phase %0d returned %h", kind, phase, data));
    wait (!pulse_pending);
    wait_dsp(2);

    // A dsp_clk reset clears CTRL unless the write was still held at its end
    expected = write ? value : ctrl_shadow;
    if (on_dsp && (!write || host_ack_time < dsp_rise_time)) expected = 0;
    expect_read(ADDR_CTRL, expected, $sformatf("CTRL after reset kind %0d in phase %0d", kind, phase));
    expect_flags(0, $sformatf("reset kind %0d in phase %0d", kind, phase));
    ctrl_shadow = expected;
    if (ctrl_shadow == 0) reg_write_word(ADDR_CTRL, 32'h2);
  endtask

  // A reset with the host idle, then an access in its first reg_clk cycle
  task automatic reset_then_access(input int kind);
    logic [31:0] data;
    logic [31:0] expected;
    expected = ((kind & RESET_DSP) != 0) ? 32'h0 : ctrl_shadow;
    @(negedge reg_clk);
    #(random_real(0.0, 7.0));
    reset_pulse((kind & RESET_DSP) != 0, (kind & RESET_REG) != 0, MIN_RESET_NS);
    reg_transfer_now(0, ADDR_CTRL, '0, data);
    if (data !== expected) fail($sformatf("CTRL in the first cycle after reset kind %0d: read %h, expected %h", kind, data, expected));
    reg_transfer_now(1, ADDR_CTRL, 32'h4, data);
    ctrl_shadow = 32'h4;
  endtask

  // A valid entry of random counts and R0
  function automatic logic [31:0] random_low();
    int n0;
    int n1;
    int n2;
    n0 = random_range(0, 256);
    n1 = random_range(0, 256 - n0);
    n2 = random_range(0, 256 - n0 - n1);
    return row_low(n0, n1, n2);
  endfunction

  function automatic logic [31:0] random_high();
    return row_high(random_range(0, 511), random_range(1 << 19, (1 << 20) - 1));
  endfunction

  function automatic int random_row(input int mode);
    return 64 * mode + random_range(0, 63);
  endfunction

  // CTRL in all eight values and READ_PART in every partition, each read
  // back with the other left alone
  task automatic control_registers();
    logic [31:0] part;
    for (int value = 0; value < 8; value++) begin
      reg_write_word(ADDR_CTRL, 32'(value));
      expect_read(ADDR_CTRL, 32'(value), "CTRL");
      expect_read(ADDR_STATUS, 0, "STATUS with no input");
    end
    for (int i = 0; i < PARTITIONS; i++) begin
      part = 32'((3 * i + 5) % PARTITIONS);
      reg_write_word(ADDR_READ_PART, part);
      expect_read(ADDR_READ_PART, part, "READ_PART");
      expect_read(ADDR_CTRL, 32'h7, "CTRL after a READ_PART write");
    end
    reg_write_word(ADDR_CTRL, 0);
    expect_read(ADDR_READ_PART, part, "READ_PART after a CTRL write");
    expect_flags(0, "control register writes");
  endtask

  // One row of each mode, rows 0 and 255 and intervals 0, 255 and one
  // between, read back with their parity bits
  task automatic table_words();
    int step;
    reg_write_word(ADDR_CTRL, 0);
    for (int mode = 0; mode < 4; mode++) begin
      row_write_expect(random_row(mode), random_low(), random_high(), 0, $sformatf("a row of mode %0d", mode));
    end
    row_write_expect(0, random_low(), random_high(), 0, "row 0");
    row_write_expect(255, random_low(), random_high(), 0, "row 255");
    step = random_range(1, 254);
    interval_write_expect(0, random_word() & INTERVAL_MASK, 0, "interval 0");
    interval_write_expect(255, random_word() & INTERVAL_MASK, 0, "interval 255");
    interval_write_expect(step, random_word() & INTERVAL_MASK, 0, "an interval between");
    interval_write_expect(1, random_word() & INTERVAL_MASK, 0, "interval 1");
    for (int p = 0; p < PARTITIONS; p++) begin
      check_row(p, 255, "row 255 in every partition");
      check_interval(p, 0, "interval 0 in every partition");
    end
  endtask

  // One staging register serves every row: a commit takes the low word last
  // written to any COMP_LOW address, and keeps it staged
  task automatic staging_rules();
    int          row_a;
    int          row_b;
    int          row_c;
    logic [31:0] staged;
    logic [31:0] high;
    reg_write_word(ADDR_CTRL, 0);
    row_a = random_range(1, 126);
    row_b = row_a + 128;
    row_c = row_a + 64;
    row_write_expect(row_a, random_low(), random_high(), 0, "row A");
    row_write_expect(row_b, random_low(), random_high(), 0, "row B");
    row_write_expect(row_c, random_low(), random_high(), 0, "row C");

    // Low word at row A, high word at row B
    staged = random_low();
    high = random_high();
    reg_write_word(ADDR_COMP_BASE + 16'(2 * row_a), junk_parity(staged));
    reg_write_word(ADDR_COMP_BASE + 16'(2 * row_b + 1), junk_parity(high));
    expect_flags(0, "a commit of row B after a low word at row A");
    low_shadow[row_b] = staged & COMP_LOW_MASK;
    high_shadow[row_b] = high & COMP_HIGH_MASK;
    check_row(random_range(0, PARTITIONS - 1), row_a, "row A after a low word at its address");
    check_row(random_range(0, PARTITIONS - 1), row_b, "row B committed with the low word staged at row A");

    // A second commit with no new low word
    high = random_high();
    reg_write_word(ADDR_COMP_BASE + 16'(2 * row_a + 1), junk_parity(high));
    expect_flags(0, "a second commit of the staged low word");
    low_shadow[row_a] = staged & COMP_LOW_MASK;
    high_shadow[row_a] = high & COMP_HIGH_MASK;
    check_row(random_range(0, PARTITIONS - 1), row_a, "row A committed with the same staged low word");

    // Other registers and tables between the two words
    staged = random_low();
    reg_write_word(ADDR_COMP_BASE + 16'(2 * row_c), junk_parity(staged));
    reg_write_word(ADDR_READ_PART, 32'(random_range(0, PARTITIONS - 1)));
    reg_write_word(ADDR_CTRL, 32'h4);
    interval_write_expect(1, random_word() & INTERVAL_MASK, 0, "an interval write between the words of a row");
    check_row(random_range(0, PARTITIONS - 1), row_b, "a table read between the words of a row");
    reg_write_word(16'h0005, random_word());
    expect_flags(UNMAPPED, "an unmapped write between the words of a row");
    clear_flags(UNMAPPED);
    high = random_high();
    reg_write_word(ADDR_COMP_BASE + 16'(2 * row_c + 1), junk_parity(high));
    expect_flags(0, "a commit after other accesses");
    low_shadow[row_c] = staged & COMP_LOW_MASK;
    high_shadow[row_c] = high & COMP_HIGH_MASK;
    check_row(random_range(0, PARTITIONS - 1), row_c, "row C committed after other accesses");
    reg_write_word(ADDR_CTRL, 0);
  endtask

  // Counts and R0 at the edges of a valid entry. The count sums past 511
  // would pass a sum held in fewer than 11 bits.
  task automatic validity_bounds();
    int          row;
    logic [31:0] low;
    logic [31:0] high;
    reg_write_word(ADDR_CTRL, 0);
    row = random_range(0, 255);
    row_write_expect(row, row_low(0, 256, 0), row_high(1, 1 << 19), 0, "n1 of 256");
    row_write_expect(row, row_low(0, 0, 256), row_high(511, (1 << 20) - 1), 0, "n2 of 256");
    row_write_expect(row, row_low(85, 85, 86), random_high(), 0, "counts of sum 256");
    row_write_expect(row, row_low(0, 0, 257), random_high(), INVALID, "n2 of 257");
    row_write_expect(row, row_low(256, 256, 0), random_high(), INVALID, "counts of sum 512");
    row_write_expect(row, row_low(200, 200, 136), random_high(), INVALID, "counts of sum 536");
    row_write_expect(row, row_low(511, 511, 2), random_high(), INVALID, "counts of sum 1024");
    row_write_expect(row, row_low(511, 511, 511), random_high(), INVALID, "counts of sum 1533");
    row_write_expect(row, random_low(), row_high(5, 0), INVALID, "R0 of zero");
    row_write_expect(row, random_low(), row_high(5, (1 << 19) - 1), INVALID, "R0 of 2^19 - 1");
    row_write_expect(row, row_low(300, 0, 0), row_high(5, 0), INVALID, "both faults");

    // The commit judges the low word staged last
    reg_write_word(ADDR_COMP_BASE + 16'(2 * row), row_low(257, 0, 0));
    row_write_expect(row, random_low(), random_high(), 0, "a valid low word staged over an invalid one");
    low = random_low();
    reg_write_word(ADDR_COMP_BASE + 16'(2 * row), junk_parity(low));
    reg_write_word(ADDR_COMP_BASE + 16'(2 * row + 1), row_high(3, (1 << 19) - 1));
    expect_flags(INVALID, "a commit with R0 below 2^19");
    clear_flags(INVALID);
    check_row(random_range(0, PARTITIONS - 1), row, "a row after a refused commit");
    high = random_high();
    reg_write_word(ADDR_COMP_BASE + 16'(2 * row + 1), junk_parity(high));
    expect_flags(0, "a commit of the same staged low word with a valid R0");
    low_shadow[row] = low & COMP_LOW_MASK;
    high_shadow[row] = high & COMP_HIGH_MASK;
    check_row(random_range(0, PARTITIONS - 1), row, "a row committed after a refused commit");
    reg_write_word(ADDR_COMP_BASE + 16'(2 * row), row_low(0, 300, 0));
    reg_write_word(ADDR_COMP_BASE + 16'(2 * row + 1), random_high());
    expect_flags(INVALID, "an invalid staged low word");
    reg_write_word(ADDR_COMP_BASE + 16'(2 * row + 1), random_high());
    expect_flags(INVALID, "a second commit of an invalid staged low word");
    clear_flags(INVALID);
    check_row(random_range(0, PARTITIONS - 1), row, "a row after two refused commits");
  endtask

  // For each mode enabled in turn: its rows and the interval table are
  // refused, the rows of the other modes are not, and clearing enable lifts
  // the refusals
  task automatic refusals_by_mode();
    int          rows [4];
    int          other;
    int          step;
    logic [31:0] ctrl;
    reg_write_word(ADDR_CTRL, 0);
    for (int mode = 0; mode < 4; mode++) begin
      rows[mode] = random_row(mode);
      row_write_expect(rows[mode], random_low(), random_high(), 0, $sformatf("a row of mode %0d", mode));
    end
    step = random_range(0, 255);
    interval_write_expect(step, random_word() & INTERVAL_MASK, 0, "an interval entry before the refusals");
    for (int mode = 0; mode < 4; mode++) begin
      ctrl = 32'h1 | (32'(mode) << 1);
      reg_write_word(ADDR_CTRL, ctrl);
      row_write_expect(rows[mode], random_low(), random_high(), IN_USE, $sformatf("a row of enabled mode %0d", mode));
      row_write_expect(rows[mode], row_low(257, 0, 0), random_high(), IN_USE | INVALID, $sformatf("an invalid row of enabled mode %0d", mode));
      other = (mode + random_range(1, 3)) % 4;
      row_write_expect(rows[other], random_low(), random_high(), 0, $sformatf("a row of mode %0d with mode %0d enabled", other, mode));
      interval_write_expect(step, random_word() & INTERVAL_MASK, IN_USE, $sformatf("an interval write with mode %0d enabled", mode));
      expect_status(0, 32'hFFFF_FFFF, $sformatf("with mode %0d enabled and no input", mode));
      reg_write_word(ADDR_CTRL, ctrl & 32'h6);
      row_write_expect(rows[mode], random_low(), random_high(), 0, $sformatf("a row of mode %0d once disabled", mode));
      interval_write_expect(step, random_word() & INTERVAL_MASK, 0, $sformatf("an interval write with mode %0d disabled", mode));
    end
    reg_write_word(ADDR_CTRL, 0);
  endtask

  // Sticky flags, each cleared alone by a one in its own bit
  task automatic flag_clears();
    int row;
    row = random_row(0);
    reg_write_word(ADDR_CTRL, 32'h1);
    write_row(row, row_low(257, 0, 0), random_high());
    reg_write_word(16'h0006, random_word());
    expect_flags(IN_USE | INVALID | UNMAPPED, "three refusals");
    clear_flags(32'h0000_000C);
    expect_flags(IN_USE | INVALID | UNMAPPED, "a clear of the parity flags alone");
    reg_write_word(16'h0007, random_word());
    expect_flags(IN_USE | INVALID | UNMAPPED, "a second unmapped write");
    clear_flags(UNMAPPED);
    expect_flags(IN_USE | INVALID, "a clear of unmapped");
    clear_flags(INVALID);
    expect_flags(IN_USE, "a clear of refused_invalid");
    clear_flags(IN_USE | UNMAPPED);
    expect_flags(0, "a clear of refused_in_use");
    reg_write_word(ADDR_CTRL, 0);
    if (row_known[row]) check_row(random_range(0, PARTITIONS - 1), row, "a row after refusals");
  endtask

  // Unmapped addresses one address bit away from a mapped word. Each write
  // sets unmapped alone, each read returns zero, and no register or table
  // word changes.
  task automatic decode_aliases();
    logic [15:0] aliases [20];
    logic [31:0] part;
    aliases = '{16'h0006, 16'h0008, 16'h0010, 16'h0083, 16'h0400, 16'h0803, 16'h4000, 16'h8003,
                16'h1201, 16'h1401, 16'h1801, 16'h3001, 16'h5001, 16'h9001, 16'h2101, 16'h2201,
                16'h2401, 16'h2801, 16'h6001, 16'hA001};
    part = 32'(random_range(1, PARTITIONS - 1));
    reg_write_word(ADDR_CTRL, 32'h4);
    reg_write_word(ADDR_READ_PART, part);
    reg_write_word(ADDR_COMP_BASE, junk_parity(random_low()));
    foreach (aliases[i]) begin
      reg_write_word(aliases[i], random_high());
      expect_flags(UNMAPPED, $sformatf("a write to %h", aliases[i]));
      clear_flags(UNMAPPED);
    end
    foreach (aliases[i]) begin
      expect_read(aliases[i], 0, "an unmapped read");
    end
    expect_read(ADDR_CTRL, 32'h4, "CTRL after unmapped writes");
    expect_read(ADDR_READ_PART, part, "READ_PART after unmapped writes");
    check_row(random_range(0, PARTITIONS - 1), 0, "row 0 after unmapped writes");
    check_interval(random_range(0, PARTITIONS - 1), 1, "interval 1 after unmapped writes");
    expect_flags(0, "the unmapped accesses");
    reg_write_word(ADDR_CTRL, 0);
  endtask

  // A reset of one kind in one phase of an interval write or a table read.
  // The access, repeated or carried out after the reset, writes the entry in
  // every partition, and a read returns the stored word.
  task automatic reset_in_table_access(input int kind, input int phase, input bit write);
    int          row;
    int          step;
    logic [15:0] address;
    logic [31:0] value;
    logic [31:0] sent;
    logic [31:0] data;
    bit          cut;
    bit          on_dsp;
    bit          on_reg;
    real         length;
    on_dsp = (kind & RESET_DSP) != 0;
    on_reg = (kind & RESET_REG) != 0;
    length = (phase > 3) ? random_real(MIN_RESET_NS, MIN_RESET_NS + 24.0) : MIN_RESET_NS;
    row = random_chance(50) ? 0 : 255;
    step = random_range(0, 255);
    value = random_word() & INTERVAL_MASK;
    sent = junk_parity(value);
    address = write ? ADDR_INTV_BASE + 16'(step) : ADDR_COMP_BASE + 16'(2 * row + 1);
    @(negedge reg_clk);
    host_start(write, address, write ? sent : 32'h0);
    pulse_pending = 1;
    fork
      begin
        case (phase)
          0: #(random_real(0.2, 3.0));
          1: begin
            @(posedge reg_clk);
            #(random_real(0.5, 7.5));
          end
          2: begin
            wait (reg_ack);
            #(random_real(0.2, 3.0));
          end
          3: begin
            wait (reg_ack);
            wait (!reg_req);
            #(random_real(0.5, 12.0));
          end
          default: #(random_real(0.0, 80.0));
        endcase
        reset_pulse(on_dsp, on_reg, length);
      end
    join_none
    forever begin
      host_finish(data, cut);
      if (!cut) break;
      host_start(write, address, write ? sent : 32'h0);
    end
    wait (!pulse_pending);
    wait_dsp(2);
    if (!write && data !== with_parity(high_shadow[row])) begin
      fail($sformatf("row %0d high word read with reset kind %0d in phase %0d: %h, expected %h",
                     row, kind, phase, data, with_parity(high_shadow[row])));
    end
    expect_flags(0, $sformatf("a table access with reset kind %0d in phase %0d", kind, phase));
    if (write) begin
      interval_shadow[step] = value;
      interval_known[step] = 1;
      check_interval(random_range(0, PARTITIONS - 1), step, $sformatf("interval write with reset kind %0d in phase %0d", kind, phase));
      check_interval(random_range(0, PARTITIONS - 1), step, $sformatf("interval write with reset kind %0d in phase %0d", kind, phase));
    end
    ctrl_shadow = 0;
  endtask

  // A dsp_clk reset with the first word of the case already on fec_data.
  // The word is held through the reset and may only be taken once fec_ready
  // rises, so the case must come out whole from block 0.
  task automatic word_across_reset();
    real length;
    length = random_real(MIN_RESET_NS, MIN_RESET_NS + 8.0);
    pulse_pending = 1;
    fork
      reset_pulse(1, 0, length);
    join_none
    wait_dsp(RESET_LAG + 1);
    begin_case(stream_count, FEED_FULL, READY_HIGH);
    wait (!pulse_pending);
    after_dsp_reset();
    finish_case();
    expect_flags(0, "the traffic after a reset with a word on offer");
  endtask

  // Output held until every group of the case is complete, then released
  // with map_ready high: the beats must follow with no idle cycle
  task automatic held_output_release();
    begin_case(stream_count, FEED_FULL, READY_LOW);
    wait_words(stream_count);
    wait_dsp(3000);
    expect_status(STATUS_BUSY, 32'hFFFF_FFFF, "with every group held");
    expect_flags(0, "the held output");
    gapless = 1;
    ready_style = READY_HIGH;
    wait_beats(expect_count);
    gapless = 0;
    finish_case();
    expect_flags(0, "the released output");
  endtask

  // A dsp_clk reset while every partition holds data under an output stall,
  // then the case again from block 0 with random gaps
  task automatic stalled_reset();
    real length;
    begin_case(stream_count, FEED_FULL, READY_HIGH);
    wait_beats(random_range(100, 700));
    ready_style = READY_LOW;
    wait_words(stream_count);
    wait_dsp(random_range(500, 3000));
    expect_status(STATUS_BUSY, 32'hFFFF_FFFF, "under the output stall before the reset");
    length = random_real(MIN_RESET_NS, MIN_RESET_NS + 16.0);
    #(random_real(0.0, 2.0));
    pulse_pending = 1;
    fork
      reset_pulse(1, 0, length);
    join_none
    wait_dsp(RESET_LAG + 1);
    $display("reset of %0.3f ns under an output stall after %0d beats", length, beat_index);
    case_active = 0;
    progress_check = 0;
    stream_limit = 0;
    stream_flush = 1;
    wait (!pulse_pending);
    after_dsp_reset();
    feed_percent = 90;
    ready_percent = 70;
    begin_case(stream_count, FEED_RANDOM, READY_RANDOM);
    finish_case();
    expect_flags(0, "the traffic after a reset under an output stall");
  endtask

  // ==========================================================================
  // Table bit flips
  // ==========================================================================

  // Every stored table word has even parity, so a parity error can only come
  // from a bit flipped in the SRAM model (tests/cases/README.rst, section 5).

  // Rising dsp_clk edges from the reg_clk edge that raises the request to the
  // register update (two synchronizer stages, then the update), and from the
  // SRAM read of an interval word to the flag update (parity check, then
  // cfg_parity). They place a pulse on the edge of a W1C write.
  localparam int REQUEST_EDGES = 3;
  localparam int PULSE_EDGES   = 2;
  localparam int STEP_CYCLES   = 4;
  localparam int GROUP_WAIT    = 3000;

  task automatic flip_stored_bit(input int partition, input int copy, input int address, input int bit_index, input bit once);
    lsdm_fault_pkg::flip_partition = partition;
    lsdm_fault_pkg::flip_copy      = copy;
    lsdm_fault_pkg::flip_address   = address;
    lsdm_fault_pkg::flip_bit       = bit_index;
    lsdm_fault_pkg::flip_once      = once;
    lsdm_fault_pkg::flip_reads     = 0;
    lsdm_fault_pkg::flip_serial    = lsdm_fault_pkg::flip_serial + 1;
    wait_dsp(2);
  endtask

  // Waits for the first read of the flipped word and for its pulse to reach
  // the flags
  task automatic wait_flip_read(input int limit, input string what);
    int waited;
    waited = 0;
    while (lsdm_fault_pkg::flip_reads == 0) begin
      @(negedge dsp_clk);
      waited = waited + 1;
      if (waited > limit) fatal($sformatf("%s: the flipped word was not read within %0d cycles", what, limit));
    end
    wait_dsp(PULSE_EDGES + 2);
  endtask

  task automatic wait_group_start(input int partition, input string what);
    int starts;
    int waited;
    starts = lsdm_fault_pkg::group_starts[partition];
    waited = 0;
    while (lsdm_fault_pkg::group_starts[partition] == starts) begin
      @(negedge dsp_clk);
      waited = waited + 1;
      if (waited > GROUP_WAIT) fatal($sformatf("%s: no group started in partition %0d", what, partition));
    end
  endtask

  // A one-time flip of an interval word that a running group of the
  // partition reads a few steps later
  task automatic interval_error_soon(input int partition, input string what);
    int step;
    step = 256;
    while (step > 250) begin
      step = $rtoi(($realtime - lsdm_fault_pkg::group_start_time[partition]) / (STEP_CYCLES * dsp_period_ns)) + 3;
      if (lsdm_fault_pkg::group_starts[partition] == 0 || step > 250) wait_group_start(partition, what);
    end
    flip_stored_bit(partition, lsdm_fault_pkg::COPY_INTERVAL, step, 31, 1);
    wait_flip_read(8 * STEP_CYCLES, what);
  endtask

  // Writes bits to a W1C register so that the parity pulse of a one-time
  // flip of an interval word in the partition comes "offset" rising edges
  // after the write lands (0: the same edge). The partition must be running groups
  // now. Returns the register read after.
  task automatic clear_beside_pulse(input int partition, input logic [15:0] address, input logic [31:0] bits,
                                    input int offset, output logic [31:0] value);
    realtime group_read;
    realtime write_time;
    real     position;
    int      update_edge;
    int      step;
    bit      found;
    logic [31:0] unused;
    found = 0;
    step = 0;
    write_time = 0.0;
    while (!found) begin
      @(negedge reg_clk);
      group_read = lsdm_fault_pkg::group_start_time[partition];
      for (int j = 1; j < 12 && !found; j++) begin
        write_time = $realtime + real'(j) * reg_period_ns;
        position = (write_time + reg_low_ns - group_read) / dsp_period_ns;
        if (position - $floor(position) < 0.05 || position - $floor(position) > 0.95) continue;
        update_edge = $rtoi($floor(position)) + REQUEST_EDGES;
        if ((update_edge + offset - PULSE_EDGES) % STEP_CYCLES != 0) continue;
        step = (update_edge + offset - PULSE_EDGES) / STEP_CYCLES;
        if (step < 1 || step > 255) continue;
        if (group_read + real'(STEP_CYCLES * step) * dsp_period_ns < $realtime + 6.0 * dsp_period_ns) continue;
        found = 1;
      end
      if (!found) wait_group_start(partition, "a clear beside a pulse");
    end
    flip_stored_bit(partition, lsdm_fault_pkg::COPY_INTERVAL, step, 31, 1);
    while ($realtime < write_time - 0.001) @(negedge reg_clk);
    reg_transfer_now(1, address, bits, unused);
    wait_flip_read(4 * STEP_CYCLES * 256, "clear beside a pulse");
    reg_read_word(address, value);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // Register map, tables, refusals by table state, the case at full rate, a
  // dsp_clk reset in mid-traffic and the case again
  task automatic test_basic();
    start_run(40.0);
    check_register_map();
    load_case("basic");
    apply_setup();
    check_tables(PARTITIONS);
    idle_refusals();
    full_rate_pass(1);
    dsp_reset_pass(RESET_DSP);
    full_rate_pass(0);
    check_tables(2);
  endtask

  // Sustained top-rate traffic
  task automatic test_workload();
    logic [31:0] info;
    int          rounds;
    longint      cycles;
    real         rate;
    start_run(40.0);
    load_case("workload");
    apply_setup();
    if (!can_hold(5)) fatal("workload: block 5 cannot be held in flight");
    begin_case(hold_word(5), FEED_FULL, READY_HIGH);
    wait_words(hold_word(5));
    wait_status(STATUS_BUSY | (32'h1 << case_ctrl[2:1]), 32'hFFFF_FFFF, "with block 5 held");
    stream_limit = stream_count;
    finish_case();
    $display("round 0: first beat at dsp cycle %0d", round_cycle[0]);
    reg_read_word(ADDR_INFO, info);
    rounds = expect_count / ROUND_BEATS;
    if (rounds < 4) fatal($sformatf("workload has %0d rounds, at least 4 are needed", rounds));
    cycles = round_cycle[rounds - 1] - round_cycle[1];
    rate = 32.0 * real'((rounds - 2) * ROUND_BEATS) / real'(cycles);
    $display("rounds 1 to %0d: %0d beats in %0d cycles", rounds - 2, (rounds - 2) * ROUND_BEATS, cycles);
    $display("FIGURE amps_per_cycle %0.2f", rate);
    $display("FIGURE lanes %0d", info[3:0]);
    if (info[3:0] != 4'(LANES)) fail($sformatf("INFO gives %0d lanes, the package %0d", info[3:0], LANES));
    if (cycles * 8 * LANES > longint'(32 * (rounds - 2) * ROUND_BEATS)) begin
      fail($sformatf("%0.2f amplitudes a cycle, below %0d", rate, 8 * LANES));
    end
  endtask

  // Small k with random gaps, slack-band rows under a long stall, then
  // uneven block sizes with the output held at the end
  task automatic test_stalls();
    start_run(40.0);
    smallk_part();
    slack_part();
    uneven_part();
  endtask

  // Mode change, then long input gaps with reg_clk resets
  task automatic test_modeswitch();
    start_run(40.0);
    modeswitch_part();
    mixed_part();
  endtask

  // Resets of each kind in each phase of a register transfer
  task automatic test_resets();
    int rounds;
    start_run(MIN_RESET_NS);
    if (!$value$plusargs("rounds=%d", rounds)) rounds = 2;
    for (int round = 0; round < rounds; round++) begin
      for (int kind = RESET_DSP; kind <= RESET_BOTH; kind++) begin
        for (int phase = 0; phase < 5; phase++) begin
          reset_in_transfer(kind, phase, 1);
          reset_in_transfer(kind, phase, 0);
        end
        reset_then_access(kind);
      end
    end
    reg_write_word(ADDR_CTRL, 0);
    check_register_map();
  endtask

  // Every register and table word with no traffic: values, staging,
  // validity, refusals in each mode, flag clears, address decode, and
  // resets cutting table accesses
  task automatic test_registers();
    start_run(MIN_RESET_NS);
    check_register_map();
    control_registers();
    table_words();
    staging_rules();
    validity_bounds();
    refusals_by_mode();
    flag_clears();
    decode_aliases();
    for (int kind = RESET_DSP; kind <= RESET_BOTH; kind++) begin
      for (int phase = 0; phase < 5; phase++) begin
        reset_in_table_access(kind, phase, 1);
        reset_in_table_access(kind, phase, 0);
      end
    end
    check_register_map();
  endtask

  // Input held through a dsp_clk reset, output held until every group is
  // complete, and a dsp_clk reset under a full output stall
  task automatic test_backpressure();
    start_run(40.0);
    load_case("basic");
    apply_setup();
    word_across_reset();
    held_output_release();
    stalled_reset();
  endtask

  // dsp_clk resets at eight phases of the clock period, each with a beat on
  // offer and the input idle, against the port window of the specification,
  // section 7.2. The case then runs whole.
  task automatic test_reset_window();
    int limit;
    int waited;
    start_run(40.0);
    load_case("basic");
    apply_setup();
    limit = hold_word(ROUND_BLOCKS);
    window_check = 1;
    for (int phase = 0; phase < 8; phase++) begin
      begin_case(limit, FEED_FULL, READY_LOW);
      wait_words(limit);
      waited = 0;
      while (!(map_valid && fec_ready)) begin
        @(negedge dsp_clk);
        waited = waited + 1;
        if (waited > PROGRESS_LIMIT) fatal("no beat on offer with the input idle");
      end
      @(posedge dsp_clk);
      #((real'(phase) + 0.5) * dsp_period_ns / 8.0);
      window_reported = 0;
      pulse_pending = 1;
      fork
        reset_pulse(1, 0, MIN_RESET_NS);
      join_none
      wait_dsp(RESET_LAG + 1);
      case_active = 0;
      progress_check = 0;
      stream_limit = 0;
      stream_flush = 1;
      wait (!pulse_pending);
      after_dsp_reset();
    end
    window_check = 0;
    begin_case(stream_count, FEED_FULL, READY_HIGH);
    finish_case();
    expect_flags(0, "the traffic after the resets");
  endtask

  // Parity errors from one flipped bit of one partition's table copy: the
  // right FLAGS bit, its own clear, the stored word read back as it is, and a
  // clear on the edge of a new pulse
  task automatic test_parity();
    int          partition;
    int          block;
    int          row;
    int          copy;
    int          bit_index;
    int          step;
    logic [31:0] stored;
    logic [31:0] value;
    start_run(40.0);
    load_case("smallk");
    apply_setup();

    // Composition word
    partition = random_range(0, PARTITIONS - 1);
    block = CONTEXTS * partition + random_range(0, CONTEXTS - 1);
    row = block_row[block];
    copy = random_chance(50) ? lsdm_fault_pkg::COPY_COMP_LOW : lsdm_fault_pkg::COPY_COMP_HIGH;
    bit_index = (copy == lsdm_fault_pkg::COPY_COMP_LOW) ? random_range(27, 31) : random_range(29, 31);
    $display("flip of bit %0d, row %0d, copy %0d in partition %0d", bit_index, row, copy, partition);
    flip_stored_bit(partition, copy, row, bit_index, 0);
    begin_case(stream_count, FEED_FULL, READY_HIGH);
    finish_case();
    if (lsdm_fault_pkg::flip_reads == 0) fail($sformatf("row %0d was not looked up in partition %0d", row, partition));
    expect_flags(PARITY_COMP, "lookups of a composition word of odd parity");
    select_partition(partition);
    stored = (copy == lsdm_fault_pkg::COPY_COMP_LOW) ? with_parity(low_shadow[row]) : with_parity(high_shadow[row]);
    expect_read(ADDR_COMP_BASE + 16'(2 * row + copy), stored ^ (32'h1 << bit_index), "the flipped composition word");
    check_row((partition + 1) % PARTITIONS, row, "the same row in the next partition");
    clear_flags(PARITY_INTV);
    expect_flags(PARITY_COMP, "a clear of parity_interval");
    clear_flags(PARITY_COMP);
    expect_flags(0, "a clear of parity_composition");
    reg_write_word(ADDR_CTRL, case_ctrl & 32'h6);
    write_row(row, low_shadow[row], high_shadow[row]);
    expect_flags(0, "the rewrite of the flipped row");
    check_row(partition, row, "the rewritten row");
    reg_write_word(ADDR_CTRL, case_ctrl);

    // Interval word
    partition = random_range(0, PARTITIONS - 1);
    step = random_range(0, 255);
    $display("flip of bit 31, interval %0d in partition %0d", step, partition);
    flip_stored_bit(partition, lsdm_fault_pkg::COPY_INTERVAL, step, 31, 0);
    begin_case(stream_count, FEED_FULL, READY_HIGH);
    finish_case();
    expect_flags(PARITY_INTV, "step reads of an interval word of odd parity");
    select_partition(partition);
    expect_read(ADDR_INTV_BASE + 16'(step), with_parity(interval_shadow[step]) ^ 32'h8000_0000, "the flipped interval word");
    clear_flags(PARITY_COMP);
    expect_flags(PARITY_INTV, "a clear of parity_composition");
    clear_flags(PARITY_INTV);
    expect_flags(0, "a clear of parity_interval");
    reg_write_word(ADDR_CTRL, case_ctrl & 32'h6);
    reg_write_word(ADDR_INTV_BASE + 16'(step), junk_parity(interval_shadow[step]));
    expect_flags(0, "the rewrite of the flipped interval word");
    check_interval(partition, step, "the rewritten interval word");
    reg_write_word(ADDR_CTRL, case_ctrl);

    // Clears beside a pulse
    partition = random_range(0, PARTITIONS - 1);
    begin_case(stream_count, FEED_FULL, READY_HIGH);
    for (int offset = -1; offset <= 1; offset++) begin
      clear_beside_pulse(partition, ADDR_FLAGS, PARITY_INTV, offset, value);
      if (value !== ((offset >= 0) ? PARITY_INTV : 32'h0)) begin
        fail($sformatf("FLAGS after a clear %0d edges before a pulse of partition %0d: %h", offset, partition, value));
      end
      clear_flags(PARITY_INTV);
    end
    finish_case();
    expect_flags(0, "the clears beside a pulse");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  bit watchdog_on = 1'b0;

  initial begin
    wait (watchdog_on);
    #(watchdog_us * 1000.0);
    fatal($sformatf("watchdog after %0.1f us", watchdog_us));
  end

  initial begin
    dsp_clk = 1'b0;
    reg_clk = 1'b0;
    dsp_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    fec_valid = 1'b0;
    fec_data = '0;
    map_ready = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    dsp_fall_time = 0.0;
    reg_fall_time = 0.0;
    dsp_rise_time = -1000.0;
    reg_rise_time = -1000.0;
    last_reg_fall = 0.0;
    ctrl_shadow = '0;
    error_count = 0;
    dsp_cycle = 0;
    host_read = 0;
    host_busy = 0;
    host_ack_time = 0.0;
    feed_style = FEED_OFF;
    feed_percent = 100;
    feed_phase_left = 0;
    feed_phase_on = 0;
    stream_limit = 0;
    word_index = 0;
    stream_flush = 0;
    ready_style = READY_LOW;
    ready_percent = 100;
    ready_phase_left = 0;
    ready_phase_on = 0;
    beat_index = 0;
    case_active = 0;
    progress_check = 0;
    idle_ready_cycles = 0;
    dsp_armed = 0;
    fec_ready_seen = 0;
    map_valid_seen = 0;
    map_data_seen = '0;
    dsp_reset_low = 0;
    dsp_reset_last = 0;
    dsp_reset_after = 0;
    port_quiet = 0;
    gapless = 0;
    window_check = 0;
    window_reported = 0;
    release_edges = 0;
    first_beat_due = 0;
    reg_armed = 0;
    req_at_edge = 0;
    ack_seen = 0;
    rdata_seen = '0;
    pulse_pending = 0;
    setup_writes = 0;
    switch_word = -1;
    block_count = 0;
    for (int i = 0; i < ROUND_LIMIT; i++) begin
      round_cycle[i] = 0;
    end
    for (int i = 0; i < 256; i++) begin
      row_known[i] = 0;
      interval_known[i] = 0;
    end

    if (!$value$plusargs("test=%s", test_name)) test_name = "basic";
    if (!$value$plusargs("cases=%s", case_root)) case_root = "tests/cases";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("reg_period_ns=%f", reg_period_ns)) reg_period_ns = 8.0;
    if (!$value$plusargs("period_ns=%f", dsp_period_ns)) dsp_period_ns = 0.941;
    if (!$value$plusargs("watchdog_us=%f", watchdog_us)) watchdog_us = 400.0;
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101);
    if (random_state == 0) random_state = 32'h1;
    dsp_high_ns = real'($rtoi(dsp_period_ns * 500.0 + 0.5)) / 1000.0;
    dsp_low_ns = real'($rtoi(dsp_period_ns * 1000.0 + 0.5)) / 1000.0 - dsp_high_ns;
    reg_high_ns = reg_period_ns / 2.0;
    reg_low_ns = reg_period_ns - reg_high_ns;
    reg_offset_ns = real'(random_range(100, 7900)) / 1000.0 * reg_period_ns / 8.0;
    $display("run %s, seed %0d, dsp_clk %0.3f ns, reg_clk %0.3f ns, %0d lanes", test_name, seed, dsp_period_ns, reg_period_ns, LANES);

    clocks_on = 1;
    watchdog_on = 1;

    case (test_name)
      "basic":        test_basic();
      "workload":     test_workload();
      "stalls":       test_stalls();
      "modeswitch":   test_modeswitch();
      "resets":       test_resets();
      "registers":    test_registers();
      "backpressure": test_backpressure();
      "reset_window": test_reset_window();
      "parity":       test_parity();
      default:        fatal($sformatf("unknown test %s", test_name));
    endcase
    end_run();
  end

endmodule
