// ----------------------------------------------------------------------------
// lsdm_splitter_counts.sv    Bit-count copy of the composition table
// ----------------------------------------------------------------------------

module lsdm_splitter_counts
  import lsdm_pkg::*;
(
  input  logic                  dsp_clk,
  input  logic                  scan_en,

  input  logic                  write,
  input  logic [7:0]            write_row,
  input  logic [COUNT_BITS-1:0] write_value,

  input  logic [7:0]            read_row,
  output logic [COUNT_BITS-1:0] read_value
);

  localparam int ROWS = 256;

  logic [COUNT_BITS-1:0] row_value [ROWS];

  // One clock gate a row, so a write needs no hold multiplexer. The rows
  // keep their contents through a reset, like the composition table.
  for (genvar r = 0; r < ROWS; r++) begin : g_row
    logic                  row_clk;
    logic [COUNT_BITS-1:0] value;

    lsdm_clock_gate u_gate (
      .clk         (dsp_clk),
      .enable      (write && write_row == 8'(r)),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      value <= write_value;
    end

    assign row_value[r] = value;
  end

  // Two-cycle read. The first cycle picks the four rows that share the
  // upper six address bits, the second picks one of them.
  logic [COUNT_BITS-1:0] candidate [4];
  logic [1:0]            read_low;

  for (genvar j = 0; j < 4; j++) begin : g_candidate
    always_ff @(posedge dsp_clk) begin
      candidate[j] <= row_value[{read_row[7:2], 2'(j)}];
    end
  end

  always_ff @(posedge dsp_clk) begin
    read_low <= read_row[1:0];
  end

  assign read_value = candidate[read_low];

endmodule
