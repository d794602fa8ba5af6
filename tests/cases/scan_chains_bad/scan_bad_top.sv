// ----------------------------------------------------------------------------
// scan_bad_top.sv    Three synchronizers for the scan chain bad case
// ----------------------------------------------------------------------------

module scan_bad_top (
  input  logic clk,
  input  logic reset,
  input  logic [2:0] data_in,
  output logic [2:0] data_out
);

  lsdm_sync u_paired (
    .clk      (clk),
    .reset    (reset),
    .data_in  (data_in[0]),
    .data_out (data_out[0])
  );

  scan_bad_nest u_nest (
    .clk      (clk),
    .reset    (reset),
    .data_in  (data_in[1]),
    .data_out (data_out[1])
  );

  lsdm_sync #(
    .RESET_VALUE (1'b1)
  ) u_last (
    .clk      (clk),
    .reset    (reset),
    .data_in  (data_in[2]),
    .data_out (data_out[2])
  );

endmodule

module scan_bad_nest (
  input  logic clk,
  input  logic reset,
  input  logic data_in,
  output logic data_out
);

  logic seen;

  lsdm_sync u_split (
    .clk      (clk),
    .reset    (reset),
    .data_in  (data_in),
    .data_out (seen)
  );

  always_ff @(posedge clk) begin
    data_out <= seen;
  end

endmodule
