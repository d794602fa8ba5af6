// ----------------------------------------------------------------------------
// lsdm_step.sv    Group schedule, step counter and interval table
// ----------------------------------------------------------------------------

module lsdm_step
  import lsdm_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   slots_ready,
  input  logic                   words_ready,
  input  logic                   bank_ready,
  input  logic                   config_request,
  input  logic                   config_write,
  input  logic [7:0]             config_address,
  input  logic [31:0]            config_write_data,
  output logic                   config_grant,
  output logic [31:0]            table_read_data,
  output logic [1:0]             tick,
  output logic                   active,
  output logic                   first_step,
  output logic                   last_step,
  output logic [COUNT_BITS-1:0]  remaining,
  output logic                   recip_load,
  output logic                   load,
  output logic                   group_start,
  output logic                   word_end,
  output logic [2:0]             word_index,
  output logic                   group_end,
  output logic                   busy,
  output logic                   parity_error
);

  // ==========================================================================
  // Step counter
  // ==========================================================================

  // The tick names the ring slot in stage 1 and runs freely, so every group
  // starts on tick 0 and each context keeps its slot. A start is decided on
  // tick 1, two cycles ahead of the first step, which leaves room for the
  // first interval read.
  logic        running;
  logic        launch;
  logic [7:0]  step;
  logic        previous_done;

  assign previous_done = running ? (step == 8'd255) : !launch;
  assign group_start   = (tick == 2'd1) && previous_done && slots_ready && words_ready && bank_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      tick      <= 2'd0;
      running   <= 1'b0;
      launch    <= 1'b0;
      step      <= 8'd0;
      remaining <= COUNT_BITS'(CODEWORD_LENGTH);
    end else begin
      tick <= tick + 2'd1;
      if (group_start) begin
        launch <= 1'b1;
      end
      if (tick == 2'd3) begin
        launch <= 1'b0;
        if (launch) begin
          running   <= 1'b1;
          step      <= 8'd0;
          remaining <= COUNT_BITS'(CODEWORD_LENGTH);
        end else if (running) begin
          step      <= step + 8'd1;
          remaining <= remaining - COUNT_BITS'(1);
          if (step == 8'd255) begin
            running <= 1'b0;
          end
        end
      end
    end
  end

  assign active     = running;
  assign first_step = running && (step == 8'd0);
  assign last_step  = running && (step == 8'd255);
  assign busy       = running || launch;

  // Slot loads into stage 1, one slot a cycle ahead of its first step
  assign load = (launch && (tick == 2'd3)) || (running && (step == 8'd0) && (tick != 2'd3));

  // Word ends, seen when slot 0 of the step is in stage 4
  assign word_end   = running && (tick == 2'd3) && (step[4:0] == 5'd31);
  assign word_index = step[7:5];
  assign group_end  = step == 8'd255;

  // ==========================================================================
  // Interval table
  // ==========================================================================

  // Step read on tick 2, held in the lanes for the four cycles of the next
  // step
  logic        step_read;
  logic [7:0]  step_read_address;
  logic        step_read_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      step_read      <= 1'b0;
      step_read_done <= 1'b0;
    end else begin
      step_read      <= (tick == 2'd1) && ((running && (step != 8'd255)) || group_start);
      step_read_done <= step_read;
    end
  end

  always_ff @(posedge clk) begin
    if (tick == 2'd1) begin
      step_read_address <= running ? step + 8'd1 : 8'd0;
    end
  end

  // Register access in the other cycles
  logic        table_enable;
  logic        table_write;
  logic [7:0]  table_address;

  assign config_grant  = config_request && !step_read;
  assign table_enable  = step_read || config_grant;
  assign table_write   = config_grant && config_write;
  assign table_address = step_read ? step_read_address : config_address;

  lsdm_sram_256x32 u_interval (
    .clk        (clk),
    .enable     (table_enable),
    .write      (table_write),
    .address    (table_address),
    .write_data (config_write_data),
    .read_data  (table_read_data)
  );

  // The lanes take the reciprocal from the read data
  assign recip_load = step_read_done;

  // Parity of the step read
  always_ff @(posedge clk) begin
    if (reset) begin
      parity_error <= 1'b0;
    end else begin
      parity_error <= step_read_done && (^table_read_data);
    end
  end

endmodule
