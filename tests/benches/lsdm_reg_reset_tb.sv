// ----------------------------------------------------------------------------
// lsdm_reg_reset_tb.sv    Top bench for register requests held through resets
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module lsdm_reg_reset_tb;

  import lsdm_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real REG_PERIOD_NS = 8.0;
  localparam real REG_OFFSET_NS = 0.37;
  localparam real RESET_NS      = 32.0;
  localparam real EDGE_GUARD_NS = 0.05;
  localparam real WATCHDOG_US   = 150.0;
  localparam int  ACK_TIMEOUT   = 64;
  localparam int  SETTLE_CYCLES = 8;
  localparam int  ERROR_LIMIT   = 40;

  // Held cycles after the reset, long enough for a whole access to be
  // carried out and acknowledged, and the range of the short holds
  localparam int LONG_HOLD   = 16;
  localparam int SHORT_HOLDS = 12;

  localparam int RESET_DSP  = 1;
  localparam int RESET_REG  = 2;
  localparam int RESET_BOTH = 3;

  localparam int TARGET_READ_PART = 0;
  localparam int TARGET_CTRL      = 1;
  localparam int TARGET_COMP_HIGH = 2;
  localparam int TARGET_INFO      = 3;

  localparam logic [31:0] INFO_VALUE = 32'(LANES) | (32'(WIDTH) << 8);

  // Register values before each case
  localparam logic [31:0] BASE_READ_PART = 32'd3;
  localparam logic [31:0] BASE_CTRL      = 32'h4;

  // Values of the access that the host never requests
  localparam logic [31:0] STRAY_READ_PART = 32'd6;
  localparam logic [31:0] STRAY_CTRL      = 32'h3;
  localparam logic [15:0] SPARE_ADDR      = 16'h336E;

  // Row 123 is of mode 1, which CTRL never selects here
  localparam int          ROW         = 123;
  localparam logic [15:0] ROW_LOW     = ADDR_COMP_BASE + 16'(2 * ROW);
  localparam logic [15:0] ROW_HIGH    = ADDR_COMP_BASE + 16'(2 * ROW + 1);
  localparam logic [31:0] LOADED_LOW  = 32'h00C8_7864;
  localparam logic [31:0] LOADED_HIGH = 32'h1000_0240;
  localparam logic [31:0] STRAY_HIGH  = 32'h1FFF_FE01;
  localparam logic [31:0] STAGED_LOW  = 32'h00DC_8C61;
  localparam logic [31:0] HELD_HIGH   = 32'h136B_771D;
  localparam logic [31:0] ACROSS_LOW  = 32'h01B8_B428;
  localparam logic [31:0] ACROSS_HIGH = 32'h1A2B_3107;

  // Idle fields, a write that must never be carried out
  localparam logic [31:0] IDLE_READ_PART = 32'd7;

  // Accesses cut by a reg_clk reset and then a dsp_clk reset
  localparam int CUT_WRITE_PART  = 0;
  localparam int CUT_WRITE_CTRL  = 1;
  localparam int CUT_WRITE_SPARE = 2;
  localparam int CUT_READ_PART   = 3;

  localparam logic [31:0] CUT_READ_PART_VALUE = 32'd2;
  localparam logic [31:0] CUT_CTRL_VALUE      = 32'h5;
  localparam logic [31:0] FLAG_UNMAPPED       = 32'h10;
  localparam real         REQUEST_DELAY_NS    = 0.3;
  localparam real         CUT_GAPS [6]        = '{3.1, 12.3, 21.5, 30.7, 39.9, 49.1};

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
  // Clocks, watchdog and errors
  // ==========================================================================

  string test_name;
  real   dsp_period_ns;
  real   dsp_high_ns;
  real   dsp_low_ns;
  int    error_count;

  // Gate-level runs start every variable at random, so the clocks wait for
  // a flag that the declaration sets to zero.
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
    #(REG_OFFSET_NS);
    forever begin
      reg_clk = 1'b1;
      #(REG_PERIOD_NS / 2.0);
      reg_clk = 1'b0;
      #(REG_PERIOD_NS / 2.0);
    end
  end

  initial begin
    wait (clocks_on);
    #(WATCHDOG_US * 1000.0);
    $display("BENCH FAIL: watchdog after %0.1f us", WATCHDOG_US);
    $finish;
  end

  function automatic void fail(input string message);
    error_count = error_count + 1;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("BENCH FAIL: stopped after %0d errors", error_count);
      $finish;
    end
  endfunction

  function automatic void fatal(input string message);
    error_count = error_count + 1;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    $display("BENCH FAIL: run stopped");
    $finish;
  endfunction

  function automatic string reset_name(input int kind);
    case (kind)
      RESET_DSP: return "dsp_clk reset";
      RESET_REG: return "reg_clk reset";
      default:   return "both resets";
    endcase
  endfunction

  function automatic string target_name(input int target);
    case (target)
      TARGET_READ_PART: return "READ_PART";
      TARGET_CTRL:      return "CTRL";
      TARGET_COMP_HIGH: return "COMP_HIGH";
      default:          return "INFO";
    endcase
  endfunction

  // ==========================================================================
  // Table words
  // ==========================================================================

  function automatic logic [31:0] stored_low(input logic [31:0] value);
    return {^value[26:0], 4'b0, value[26:0]};
  endfunction

  function automatic logic [31:0] stored_high(input logic [31:0] value);
    return {^value[28:0], 2'b0, value[28:0]};
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================

  realtime reset_fall_time;
  realtime reset_rise_time;

  // Reset edges are kept off every clock edge, so that no race decides
  // which side of an edge they fall.
  function automatic bit near_edge(input real moment);
    real phase;
    phase = moment - dsp_period_ns * $floor(moment / dsp_period_ns);
    if (phase < EDGE_GUARD_NS || dsp_period_ns - phase < EDGE_GUARD_NS) return 1;
    if (phase > dsp_low_ns - EDGE_GUARD_NS && phase < dsp_low_ns + EDGE_GUARD_NS) return 1;
    phase = moment - REG_OFFSET_NS;
    phase = phase - REG_PERIOD_NS * $floor(phase / REG_PERIOD_NS);
    if (phase < EDGE_GUARD_NS || REG_PERIOD_NS - phase < EDGE_GUARD_NS) return 1;
    if (phase > REG_PERIOD_NS / 2.0 - EDGE_GUARD_NS && phase < REG_PERIOD_NS / 2.0 + EDGE_GUARD_NS) return 1;
    return 0;
  endfunction

  task automatic pulse_reset(input int kind);
    real length;
    while (near_edge($realtime)) #(EDGE_GUARD_NS);
    length = RESET_NS;
    while (near_edge($realtime + length)) length = length + EDGE_GUARD_NS;
    if ((kind & RESET_DSP) != 0) dsp_rst_n = 1'b0;
    if ((kind & RESET_REG) != 0) reg_rst_n = 1'b0;
    reset_fall_time = $realtime;
    #(length);
    dsp_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    reset_rise_time = $realtime;
  endtask

  // Resets that fall while the host waits run in this process of their own
  bit  reset_job = 1'b0;
  int  reset_job_kind;
  real reset_job_delay;

  initial begin
    forever begin
      wait (reset_job);
      #(reset_job_delay);
      pulse_reset(reset_job_kind);
      reset_job = 1'b0;
    end
  end

  task automatic schedule_reset(input int kind, input real delay_ns);
    reset_job_kind  = kind;
    reset_job_delay = delay_ns;
    reset_job       = 1'b1;
  endtask

  // One reset alone, leaving the other reset as it is
  realtime reg_fall_time;
  realtime dsp_rise_time;

  task automatic pulse_single(input int kind);
    real length;
    while (near_edge($realtime)) #(EDGE_GUARD_NS);
    length = RESET_NS;
    while (near_edge($realtime + length)) length = length + EDGE_GUARD_NS;
    if (kind == RESET_REG) begin
      reg_rst_n     = 1'b0;
      reg_fall_time = $realtime;
    end else begin
      dsp_rst_n = 1'b0;
    end
    #(length);
    if (kind == RESET_REG) begin
      reg_rst_n = 1'b1;
    end else begin
      dsp_rst_n     = 1'b1;
      dsp_rise_time = $realtime;
    end
  endtask

  // A reg_clk reset and a dsp_clk reset that falls dsp_gap after it
  bit  pair_job = 1'b0;
  real pair_reg_delay;
  real pair_dsp_gap;

  initial begin
    forever begin
      wait (pair_job);
      #(pair_reg_delay);
      fork
        pulse_single(RESET_REG);
        begin
          #(pair_dsp_gap);
          pulse_single(RESET_DSP);
        end
      join
      pair_job = 1'b0;
    end
  end

  task automatic schedule_pair(input real reg_delay, input real dsp_gap);
    pair_reg_delay = reg_delay;
    pair_dsp_gap   = dsp_gap;
    pair_job       = 1'b1;
  endtask

  // ==========================================================================
  // Register port monitor
  // ==========================================================================

  bit monitor_on = 1'b0;
  bit req_at_edge;
  bit ack_before;
  int ack_rises;

  always @(posedge reg_clk) begin
    req_at_edge <= reg_req;
  end

  always @(negedge reg_clk) begin
    if (monitor_on && reg_ack === 1'b1 && !ack_before) begin
      ack_rises = ack_rises + 1;
      if (!req_at_edge) fail("reg_ack rose while reg_req was low");
    end
    ack_before = reg_ack === 1'b1;
  end

  // ==========================================================================
  // Register host
  // ==========================================================================

  realtime ack_time;

  function automatic string ack_order();
    if (ack_time < reset_rise_time) return "before";
    return "after";
  endfunction

  task automatic idle_fields();
    reg_write = 1'b1;
    reg_addr  = ADDR_READ_PART;
    reg_wdata = IDLE_READ_PART;
  endtask

  task automatic raise(input bit write, input logic [15:0] address, input logic [31:0] data);
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;
    reg_req   = 1'b1;
  endtask

  task automatic wait_ack(input string what, output logic [31:0] data);
    int waited;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited = waited + 1;
      if (waited > ACK_TIMEOUT) fatal($sformatf("no reg_ack for %s", what));
    end while (reg_ack !== 1'b1);
    ack_time = $realtime;
    data = reg_rdata;
  endtask

  task automatic hold(input int cycles);
    repeat (cycles) @(negedge reg_clk);
  endtask

  task automatic drop();
    int waited;
    reg_req = 1'b0;
    idle_fields();
    waited = 0;
    while (reg_ack !== 1'b0) begin
      @(negedge reg_clk);
      waited = waited + 1;
      if (waited > ACK_TIMEOUT) fatal("reg_ack stays high after reg_req fell");
    end
  endtask

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    @(negedge reg_clk);
    raise(write, address, data);
    wait_ack($sformatf("the access to %h", address), read_data);
    drop();
  endtask

  task automatic write_word(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, address, data, unused);
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    access(1'b0, address, 32'd0, data);
    if (data !== expected) fail($sformatf("%s: %h reads %h, expected %h", what, address, data, expected));
  endtask

  task automatic load_row(input logic [31:0] low, input logic [31:0] high);
    write_word(ROW_LOW, low);
    write_word(ROW_HIGH, high);
  endtask

  task automatic check_row(input logic [31:0] low, input logic [31:0] high, input string what);
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      write_word(ADDR_READ_PART, 32'(partition));
      expect_read(ROW_LOW, stored_low(low), $sformatf("%s, partition %0d", what, partition));
      expect_read(ROW_HIGH, stored_high(high), $sformatf("%s, partition %0d", what, partition));
    end
  endtask

  task automatic set_base();
    write_word(ADDR_READ_PART, BASE_READ_PART);
    write_word(ADDR_CTRL, BASE_CTRL);
  endtask

  // READ_PART, CTRL and FLAGS after a reset of the given kind and no access
  task automatic expect_base(input int kind, input string what);
    logic [31:0] read_part;
    logic [31:0] ctrl;
    read_part = ((kind & RESET_DSP) != 0) ? 32'd0 : BASE_READ_PART;
    ctrl      = ((kind & RESET_DSP) != 0) ? 32'd0 : BASE_CTRL;
    expect_read(ADDR_READ_PART, read_part, {what, ", READ_PART"});
    expect_read(ADDR_CTRL, ctrl, {what, ", CTRL"});
    expect_read(ADDR_FLAGS, 32'd0, {what, ", FLAGS"});
  endtask

  task automatic move_fields(input int target);
    case (target)
      TARGET_READ_PART: raise(1'b1, ADDR_READ_PART, STRAY_READ_PART);
      TARGET_CTRL:      raise(1'b1, ADDR_CTRL, STRAY_CTRL);
      TARGET_COMP_HIGH: raise(1'b1, ROW_HIGH, STRAY_HIGH);
      default:          raise(1'b0, SPARE_ADDR, 32'd0);
    endcase
  endtask

  // ==========================================================================
  // Held request after its acknowledge
  // ==========================================================================

  // An INFO read is acknowledged and the host keeps reg_req up with the
  // fields on another access, which must never be carried out. The reset
  // falls reset_delay after the acknowledge, or after the request when
  // from_request is set, so that the acknowledge may come during the reset.
  task automatic held_answered(input int kind, input int target, input bit from_request,
                               input real reset_delay);
    logic [31:0] data;
    string       what;
    string       origin;
    int          rises;
    origin = "acknowledge";
    if (from_request) origin = "request";
    what = $sformatf("INFO read held through a %s %0.1f ns after its %s, fields on %s",
                     reset_name(kind), reset_delay, origin, target_name(target));
    set_base();
    if (target == TARGET_COMP_HIGH) load_row(LOADED_LOW, LOADED_HIGH);

    @(negedge reg_clk);
    ack_rises = 0;
    raise(1'b0, ADDR_INFO, 32'd0);
    if (from_request) schedule_reset(kind, reset_delay);
    wait_ack(what, data);
    if (data !== INFO_VALUE) fail($sformatf("%s: INFO reads %h", what, data));
    move_fields(target);
    if (!from_request) schedule_reset(kind, reset_delay);
    wait (!reset_job);
    hold(LONG_HOLD);
    rises = ack_rises;
    drop();
    hold(SETTLE_CYCLES);
    $display("%s: acknowledged %0.1f ns after the reset fell, reg_ack rose %0d times while held",
             what, ack_time - reset_fall_time, rises);

    expect_base(kind, what);
    if (target == TARGET_COMP_HIGH) check_row(LOADED_LOW, LOADED_HIGH, {what, ", row"});
  endtask

  // The same with reg_req dropped a few cycles after the reset, and the
  // host's next access started as soon as reg_ack is low. An access started
  // from the held request would take that access's acknowledge.
  task automatic held_short(input int kind, input int cycles);
    logic [31:0] data;
    string       what;
    what = $sformatf("INFO read held to %0d cycles after a %s", cycles, reset_name(kind));
    set_base();

    @(negedge reg_clk);
    raise(1'b0, ADDR_INFO, 32'd0);
    wait_ack(what, data);
    if (data !== INFO_VALUE) fail($sformatf("%s: INFO reads %h", what, data));
    move_fields(TARGET_INFO);
    schedule_reset(kind, 2.3);
    wait (!reset_job);
    hold(cycles);
    drop();

    @(negedge reg_clk);
    raise(1'b1, ADDR_READ_PART, 32'd5);
    wait_ack({what, ", next write"}, data);
    drop();
    expect_read(ADDR_READ_PART, 32'd5, {what, ", the next write"});
    expect_read(ADDR_FLAGS, 32'd0, {what, ", FLAGS"});
  endtask

  // ==========================================================================
  // Staged low word
  // ==========================================================================

  // COMP_HIGH requested and held while a reset falls, before it can be
  // carried out
  task automatic staged_held(input int kind, input real reset_delay);
    logic [31:0] data;
    string       what;
    what = $sformatf("COMP_HIGH held through a %s %0.1f ns after its request",
                     reset_name(kind), reset_delay);
    load_row(LOADED_LOW, LOADED_HIGH);
    write_word(ROW_LOW, STAGED_LOW);

    @(negedge reg_clk);
    raise(1'b1, ROW_HIGH, HELD_HIGH);
    schedule_reset(kind, reset_delay);
    wait_ack(what, data);
    drop();
    wait (!reset_job);
    $display("%s: acknowledged %s the reset ended", what, ack_order());

    expect_read(ADDR_FLAGS, 32'd0, {what, ", FLAGS"});
    check_row(STAGED_LOW, HELD_HIGH, what);
  endtask

  // A reset with the host idle between COMP_LOW and COMP_HIGH
  task automatic staged_across(input int kind);
    string what;
    what = $sformatf("COMP_HIGH after a %s that followed COMP_LOW", reset_name(kind));
    load_row(LOADED_LOW, LOADED_HIGH);
    write_word(ROW_LOW, ACROSS_LOW);
    hold(2);
    #(1.5);
    pulse_reset(kind);
    write_word(ROW_HIGH, ACROSS_HIGH);

    expect_read(ADDR_FLAGS, 32'd0, {what, ", FLAGS"});
    check_row(ACROSS_LOW, ACROSS_HIGH, what);
  endtask

  // ==========================================================================
  // Requests that must still be answered
  // ==========================================================================

  // A request not yet acknowledged when the reset falls. The host holds
  // reg_req until reg_ack, which must come.
  task automatic unanswered_held(input int kind, input int target, input real reset_delay);
    logic [31:0] data;
    logic [31:0] read_part;
    string       what;
    string       access_name;
    access_name = "READ_PART write";
    if (target == TARGET_INFO) access_name = "INFO read";
    what = $sformatf("%s held through a %s %0.1f ns after its request", access_name,
                     reset_name(kind), reset_delay);
    set_base();

    @(negedge reg_clk);
    if (target == TARGET_INFO) raise(1'b0, ADDR_INFO, 32'd0);
    else raise(1'b1, ADDR_READ_PART, 32'd5);
    schedule_reset(kind, reset_delay);
    wait_ack(what, data);
    drop();
    wait (!reset_job);
    hold(SETTLE_CYCLES);

    // A write carried out and acknowledged before the reset ended may be
    // cleared by a dsp_clk reset.
    read_part = 32'd5;
    if (target == TARGET_INFO) read_part = BASE_READ_PART;
    if ((kind & RESET_DSP) != 0 && (target == TARGET_INFO || ack_time < reset_rise_time)) read_part = 32'd0;
    if (target == TARGET_INFO && data !== INFO_VALUE) fail($sformatf("%s: INFO reads %h", what, data));
    $display("%s: acknowledged %s the reset ended", what, ack_order());
    expect_read(ADDR_READ_PART, read_part, {what, ", READ_PART"});
    expect_read(ADDR_FLAGS, 32'd0, {what, ", FLAGS"});
  endtask

  // The host idle through the reset, and a request raised as it ends
  task automatic access_after_reset(input int kind, input bit write);
    logic [31:0] data;
    logic [31:0] expected;
    string       what;
    what = $sformatf("%s raised as a %s ends", write ? "READ_PART write" : "CTRL read", reset_name(kind));
    set_base();

    @(negedge reg_clk);
    #(1.5);
    pulse_reset(kind);
    if (write) raise(1'b1, ADDR_READ_PART, 32'd2);
    else raise(1'b0, ADDR_CTRL, 32'd0);
    wait_ack(what, data);
    drop();

    expected = ((kind & RESET_DSP) != 0) ? 32'd0 : BASE_CTRL;
    if (!write && data !== expected) fail($sformatf("%s: CTRL reads %h, expected %h", what, data, expected));
    expected = ((kind & RESET_DSP) != 0) ? 32'd0 : BASE_READ_PART;
    if (write) expected = 32'd2;
    expect_read(ADDR_READ_PART, expected, {what, ", READ_PART"});
  endtask

  // An acknowledged request held into the reset and dropped during it, with
  // the next access raised as the reset ends
  task automatic dropped_in_reset(input int kind);
    logic [31:0] data;
    string       what;
    what = $sformatf("INFO read dropped during a %s, next access as it ends", reset_name(kind));
    set_base();

    @(negedge reg_clk);
    raise(1'b0, ADDR_INFO, 32'd0);
    wait_ack(what, data);
    move_fields(TARGET_READ_PART);
    schedule_reset(kind, 2.3);
    hold(2);
    drop();
    wait (!reset_job);
    raise(1'b1, ADDR_READ_PART, 32'd5);
    wait_ack({what, ", next write"}, data);
    drop();

    expect_read(ADDR_READ_PART, 32'd5, {what, ", READ_PART"});
    expect_read(ADDR_FLAGS, 32'd0, {what, ", FLAGS"});
  endtask

  // ==========================================================================
  // Request cut by both resets
  // ==========================================================================

  int acks_after_resets = 0;

  function automatic string cut_name(input int access);
    case (access)
      CUT_WRITE_PART:  return "READ_PART write";
      CUT_WRITE_CTRL:  return "CTRL write";
      CUT_WRITE_SPARE: return "unmapped write";
      default:         return "READ_PART read";
    endcase
  endfunction

  // The host holds the request until reg_ack. An acknowledge seen before the
  // dsp_clk reset ends belongs to an access that the reset then cleared, and
  // one seen after it must come from an access carried out after the resets.
  // Every case ends with a dsp_clk reset, so an effect before the reg_clk
  // reset is always cleared and never hides a lost access.
  task automatic cut_request(input int access, input real reg_delay, input real dsp_gap);
    logic [31:0] data;
    logic [31:0] read_part;
    logic [31:0] ctrl;
    logic [31:0] flags;
    string       what;
    bit          after;
    string       order;
    int          rises;
    what = $sformatf("%s, reg_clk reset %0.1f ns after the request, dsp_clk reset %0.1f ns later",
                     cut_name(access), reg_delay, dsp_gap);
    set_base();

    @(posedge reg_clk);
    #(REQUEST_DELAY_NS);
    ack_rises = 0;
    case (access)
      CUT_WRITE_PART:  raise(1'b1, ADDR_READ_PART, CUT_READ_PART_VALUE);
      CUT_WRITE_CTRL:  raise(1'b1, ADDR_CTRL, CUT_CTRL_VALUE);
      CUT_WRITE_SPARE: raise(1'b1, SPARE_ADDR, 32'hFFFF_FFFF);
      default:         raise(1'b0, ADDR_READ_PART, 32'd0);
    endcase
    schedule_pair(reg_delay, dsp_gap);
    wait_ack(what, data);
    drop();
    wait (!pair_job);
    hold(SETTLE_CYCLES);
    rises = ack_rises;
    after = ack_time > dsp_rise_time;
    order = after ? "after" : "before the end of";
    if (after) acks_after_resets = acks_after_resets + 1;
    $display("%s: acknowledged %0.1f ns after the reg_clk reset fell, %s the dsp_clk reset",
             what, ack_time - reg_fall_time, order);

    if (rises != 1) fail($sformatf("%s: reg_ack rose %0d times", what, rises));
    read_part = 32'd0;
    ctrl      = 32'd0;
    flags     = 32'd0;
    if (after) begin
      case (access)
        CUT_WRITE_PART:  read_part = CUT_READ_PART_VALUE;
        CUT_WRITE_CTRL:  ctrl      = CUT_CTRL_VALUE;
        CUT_WRITE_SPARE: flags     = FLAG_UNMAPPED;
        default:         ;
      endcase
    end
    if (access == CUT_READ_PART) begin
      if (after && data !== 32'd0)
        fail($sformatf("%s: read returns %h, expected 0 from after the resets", what, data));
      if (!after && data !== BASE_READ_PART)
        fail($sformatf("%s: read returns %h, expected %h", what, data, BASE_READ_PART));
    end
    expect_read(ADDR_READ_PART, read_part, {what, ", READ_PART"});
    expect_read(ADDR_CTRL, ctrl, {what, ", CTRL"});
    expect_read(ADDR_FLAGS, flags, {what, ", FLAGS"});
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic test_held(input int kind);
    held_answered(kind, TARGET_READ_PART, 1'b0, 15.0);
    held_answered(kind, TARGET_READ_PART, 1'b0, 2.3);
    held_answered(kind, TARGET_READ_PART, 1'b0, 37.0);
    held_answered(kind, TARGET_CTRL, 1'b0, 15.0);
    held_answered(kind, TARGET_COMP_HIGH, 1'b0, 15.0);
    for (int delay = 10; delay <= 30; delay += 4) begin
      held_answered(kind, TARGET_READ_PART, 1'b1, real'(delay) + 0.4);
    end
    for (int cycles = 0; cycles < SHORT_HOLDS; cycles++) begin
      held_short(kind, cycles);
    end
  endtask

  task automatic test_staging();
    staged_held(RESET_DSP, 1.5);
    staged_held(RESET_DSP, 7.4);
    staged_across(RESET_DSP);
    staged_held(RESET_REG, 1.5);
    staged_held(RESET_REG, 7.4);
    staged_across(RESET_REG);
  endtask

  task automatic test_after_reset();
    for (int kind = RESET_DSP; kind <= RESET_BOTH; kind++) begin
      unanswered_held(kind, TARGET_READ_PART, 1.5);
      unanswered_held(kind, TARGET_READ_PART, 9.0);
      unanswered_held(kind, TARGET_READ_PART, 17.0);
      unanswered_held(kind, TARGET_INFO, 1.5);
      unanswered_held(kind, TARGET_INFO, 17.0);
      access_after_reset(kind, 1'b0);
      access_after_reset(kind, 1'b1);
      dropped_in_reset(kind);
    end
  endtask

  // The gap to the dsp_clk reset turns with each step of the reg_clk reset,
  // so that every access meets several gaps inside the window.
  task automatic test_cut_request();
    int step;
    step = 0;
    for (real reg_delay = 0.5; reg_delay < 38.0; reg_delay += 1.7) begin
      for (int access = CUT_WRITE_PART; access <= CUT_READ_PART; access++) begin
        cut_request(access, reg_delay, CUT_GAPS[(step + access) % 6]);
      end
      step++;
    end
    if (acks_after_resets == 0) fail("no cut access was acknowledged after the resets");
  endtask

  initial begin
    dsp_clk   = 1'b0;
    reg_clk   = 1'b0;
    dsp_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    fec_data  = '0;
    fec_valid = 1'b0;
    map_ready = 1'b1;
    reg_req   = 1'b0;
    scan_en   = 1'b0;
    scan_in   = '0;
    idle_fields();
    error_count     = 0;
    ack_rises       = 0;
    ack_before      = 1'b0;
    req_at_edge     = 1'b0;
    ack_time        = 0.0;
    reset_fall_time = 0.0;
    reset_rise_time = 0.0;
    reg_fall_time   = 0.0;
    dsp_rise_time   = 0.0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "dsp_reset_held";
    if (!$value$plusargs("period_ns=%f", dsp_period_ns)) dsp_period_ns = 0.941;
    dsp_high_ns = real'($rtoi(dsp_period_ns * 500.0 + 0.5)) / 1000.0;
    dsp_low_ns  = real'($rtoi(dsp_period_ns * 1000.0 + 0.5)) / 1000.0 - dsp_high_ns;
    $display("run %s, dsp_clk %0.3f ns, reg_clk %0.3f ns, %0d lanes", test_name, dsp_period_ns,
             REG_PERIOD_NS, LANES);
    clocks_on = 1'b1;

    // Both resets, then INFO in the first reg_clk cycle after them
    #(40.0);
    while (near_edge($realtime)) #(EDGE_GUARD_NS);
    dsp_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    reset_rise_time = $realtime;
    monitor_on = 1'b1;
    raise(1'b0, ADDR_INFO, 32'd0);
    begin
      logic [31:0] data;
      wait_ack("the first INFO read", data);
      drop();
      if (data !== INFO_VALUE) fail($sformatf("INFO reads %h, expected %h", data, INFO_VALUE));
    end

    case (test_name)
      "dsp_reset_held": test_held(RESET_DSP);
      "reg_reset_held": begin
        test_held(RESET_REG);
        held_answered(RESET_BOTH, TARGET_READ_PART, 1'b0, 15.0);
        held_answered(RESET_BOTH, TARGET_COMP_HIGH, 1'b0, 15.0);
      end
      "staging":        test_staging();
      "after_reset":    test_after_reset();
      "cut_request":    test_cut_request();
      default:          fatal($sformatf("unknown test %s", test_name));
    endcase

    $display("run %s ended at %0.1f ns", test_name, $realtime);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

endmodule
