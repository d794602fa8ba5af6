// ----------------------------------------------------------------------------
// lsdm_reg_port_assertions.sv    Held access and read data at the port
// ----------------------------------------------------------------------------

module lsdm_reg_port_assertions
(
  input logic        reg_clk,
  input logic        reset,
  input logic        request,
  input logic        ack_seen,
  input logic        hold_write,
  input logic [15:0] hold_addr,
  input logic [30:0] hold_wdata,
  input logic [31:0] read_data
);

  // Checks start after the first reset and hold off during every reset. A
  // reset counts once it has been high for four cycles, because a random
  // start state can pulse the synchronized resets for fewer.
  int reset_cycles = 0;
  bit reset_seen   = 1'b0;

  always_ff @(posedge reg_clk) begin
    reset_cycles <= reset ? reset_cycles + 1 : 0;
    if (reset && reset_cycles >= 3) begin
      reset_seen <= 1'b1;
    end
  end

  // History
  logic [47:0] held;
  logic [47:0] held_before;
  logic        request_before;
  logic [31:0] read_data_before [2];
  logic        ack_seen_before;
  int          acknowledges_checked = 0;

  assign held = {hold_write, hold_addr, hold_wdata};

  always_ff @(posedge reg_clk) begin
    held_before         <= held;
    request_before      <= request;
    read_data_before[0] <= read_data;
    read_data_before[1] <= read_data_before[0];
    ack_seen_before     <= ack_seen;
    if (!reset && reset_seen && ack_seen && !ack_seen_before) begin
      acknowledges_checked <= acknowledges_checked + 1;
    end
  end

  // The control samples the held access without a synchronizer
  port_hold_stable: assert property (
    @(posedge reg_clk) disable iff (reset || !reset_seen)
    request && request_before |-> held == held_before)
    else $error("ASSERTION port_hold_stable: held access %h changed to %h while the request is up",
                held_before, held);

  // read_data crosses without a synchronizer, so it must not move in the two
  // cycles of the acknowledge synchronizer. This still holds across a
  // dsp_clk reset, which may start while the acknowledge is in flight.
  port_read_data_stable: assert property (
    @(posedge reg_clk) disable iff (reset || !reset_seen)
    ack_seen && !ack_seen_before |-> read_data == read_data_before[0] && read_data_before[0] == read_data_before[1])
    else $error("ASSERTION port_read_data_stable: read data %h, %h, %h in the cycles before ack_seen rose",
                read_data_before[1], read_data_before[0], read_data);

  final begin
    if ($test$plusargs("assertion_counts")) begin
      $display("assertion counts: port_read_data_stable checked on %0d acknowledges", acknowledges_checked);
    end
  end

endmodule

bind lsdm_reg_port lsdm_reg_port_assertions u_assertions (.*);
