// ----------------------------------------------------------------------------
// lsdm_step_assertions.sv    Interval table writes between groups
// ----------------------------------------------------------------------------

module lsdm_step_assertions
(
  input logic clk,
  input logic reset,
  input logic table_write,
  input logic busy
);

  // Checks start after the first reset and hold off during every reset. A
  // reset counts once it has been high for four cycles, because a random
  // start state can pulse the synchronized resets for fewer.
  int reset_cycles = 0;
  bit reset_seen   = 1'b0;

  always_ff @(posedge clk) begin
    reset_cycles <= reset ? reset_cycles + 1 : 0;
    if (reset && reset_cycles >= 3) begin
      reset_seen <= 1'b1;
    end
  end

  step_interval_write_idle: assert property (
    @(posedge clk) disable iff (reset || !reset_seen)
    table_write |-> !busy)
    else $error("ASSERTION step_interval_write_idle: interval entry written while a group runs");

endmodule

bind lsdm_step lsdm_step_assertions u_assertions (.*);
