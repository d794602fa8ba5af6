// ----------------------------------------------------------------------------
// ICGx1_ASAP7_75t_R.sv    Clock gate cell model for own simulations
// ----------------------------------------------------------------------------

// Only the project's own simulator runs use this model. Sign-off brings the
// kit's own view of the cell.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
