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

  input  logic                  read,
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

  // Two-cycle read. The first cycle picks, in each group of 32 rows that
  // share the upper three address bits, the row of the lower five. The
  // second cycle picks one group.
  localparam int GROUPS = 8;

  logic                  read_clk;
  logic [COUNT_BITS-1:0] candidate [GROUPS];
  logic [2:0]            read_group;

  lsdm_clock_gate u_read_gate (
    .clk         (dsp_clk),
    .enable      (read),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  for (genvar g = 0; g < GROUPS; g++) begin : g_candidate
    always_ff @(posedge read_clk) begin
      candidate[g] <= row_value[{3'(g), read_row[4:0]}];
    end
  end

  always_ff @(posedge read_clk) begin
    read_group <= read_row[7:5];
  end

  assign read_value = candidate[read_group];

endmodule
