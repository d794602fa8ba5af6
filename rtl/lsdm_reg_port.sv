// ----------------------------------------------------------------------------
// lsdm_reg_port.sv    Register port handshake on reg_clk
// ----------------------------------------------------------------------------

module lsdm_reg_port (
  input  logic        reg_clk,
  input  logic        reset,
  input  logic        dsp_reset_seen,
  input  logic        scan_en,

  // Host side
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  // Bit 31 is the parity bit, which the block forms itself
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Crossing to the control
  output logic        request,
  input  logic        ack,
  output logic        hold_write,
  output logic [15:0] hold_addr,
  output logic [30:0] hold_wdata,
  input  logic [31:0] read_data
);

  logic ack_seen;

  lsdm_sync u_ack_sync (
    .clk      (reg_clk),
    .reset    (reset),
    .data_in  (ack),
    .data_out (ack_seen)
  );

  // ==========================================================================
  // Handshake
  // ==========================================================================

  logic start;
  logic finish;
  logic answered;

  // A new access waits until the control has dropped its acknowledge of the
  // previous one and is out of reset. A request that a dsp_clk reset cuts is
  // withdrawn and, if the host still holds reg_req, started again from here.
  // A request that has been answered never starts again, whatever reset
  // comes before the host drops reg_req.
  assign start  = reg_req && !answered && !request && !reg_ack && !ack_seen && !dsp_reset_seen;
  assign finish = request && ack_seen && !dsp_reset_seen;

  always_ff @(posedge reg_clk) begin
    if (reset) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (start) begin
        request <= 1'b1;
      end else if (request && (ack_seen || dsp_reset_seen)) begin
        request <= 1'b0;
      end

      // A held request that was answered before a reset is acknowledged
      // again once the reset is over, with no new access.
      if (finish) begin
        reg_ack <= 1'b1;
      end else if (!reg_req || dsp_reset_seen) begin
        reg_ack <= 1'b0;
      end else if (answered) begin
        reg_ack <= 1'b1;
      end
    end
  end

  // Answered request, kept through both resets until reg_req falls. It is
  // set only in a cycle where reg_ack rises, because an acknowledge that the
  // port's own reset holds low never reaches the host, and that request must
  // be started again after the resets.
  always_ff @(posedge reg_clk) begin
    if (!reg_req) begin
      answered <= 1'b0;
    end else if (finish && !reset) begin
      answered <= 1'b1;
    end
  end

  // ==========================================================================
  // Held access and read data
  // ==========================================================================

  logic rdata_clk;

  // The held access takes a plain enable, like the other port registers.
  always_ff @(posedge reg_clk) begin
    if (start) begin
      hold_write <= reg_write;
      hold_addr  <= reg_addr;
      hold_wdata <= reg_wdata[30:0];
    end
  end

  lsdm_clock_gate u_rdata_gate (
    .clk         (reg_clk),
    .enable      (finish),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    reg_rdata <= read_data;
  end

endmodule
