// ----------------------------------------------------------------------------
// lsdm_reset.sv    Reset synchronizers and reset distribution
// ----------------------------------------------------------------------------

module lsdm_reset (
  input  logic dsp_clk,
  input  logic reg_clk,
  input  logic dsp_rst_n,
  input  logic reg_rst_n,

  // dsp_clk domain
  output logic splitter_reset,
  output logic control_reset,
  output logic spine_reset,
  output logic assembler_reset,
  output logic north_rst_n,
  output logic south_rst_n,
  output logic reg_reset_seen,

  // reg_clk domain
  output logic reg_reset,
  output logic dsp_reset_seen
);

  // ==========================================================================
  // dsp_clk reset
  // ==========================================================================

  logic dsp_rst_n_sync;
  logic dsp_reset_root;

  lsdm_sync u_dsp_sync (
    .clk      (dsp_clk),
    .reset    (1'b0),
    .data_in  (dsp_rst_n),
    .data_out (dsp_rst_n_sync)
  );

  always_ff @(posedge dsp_clk) begin
    dsp_reset_root <= !dsp_rst_n_sync;
  end

  // The top logic and the partition pins take the reset at the same depth.
  // The partitions register it once more, so they leave reset one cycle
  // after the splitter, which needs at least six cycles to send a word.
  // The splitter and the assembler also take the synchronizer's output, so
  // that fec_ready and map_valid fall within four cycles of the pin. They
  // still leave reset with the rest of the top.
  always_ff @(posedge dsp_clk) begin
    splitter_reset  <= dsp_reset_root || !dsp_rst_n_sync;
    control_reset   <= dsp_reset_root;
    spine_reset     <= dsp_reset_root;
    assembler_reset <= dsp_reset_root || !dsp_rst_n_sync;
    north_rst_n     <= !dsp_reset_root;
    south_rst_n     <= !dsp_reset_root;
  end

  // ==========================================================================
  // reg_clk reset
  // ==========================================================================

  logic reg_rst_n_sync;

  lsdm_sync u_reg_sync (
    .clk      (reg_clk),
    .reset    (1'b0),
    .data_in  (reg_rst_n),
    .data_out (reg_rst_n_sync)
  );

  always_ff @(posedge reg_clk) begin
    reg_reset <= !reg_rst_n_sync;
  end

  // ==========================================================================
  // Reset flags across the domains
  // ==========================================================================

  // The register port takes the control's own reset, so it sees the end of a
  // dsp_clk reset only after the control has left it. The flag reads as set
  // while the register port itself is in reset.
  lsdm_sync #(
    .RESET_VALUE (1'b1)
  ) u_dsp_reset_seen (
    .clk      (reg_clk),
    .reset    (reg_reset),
    .data_in  (control_reset),
    .data_out (dsp_reset_seen)
  );

  lsdm_sync #(
    .RESET_VALUE (1'b1)
  ) u_reg_reset_seen (
    .clk      (dsp_clk),
    .reset    (control_reset),
    .data_in  (reg_reset),
    .data_out (reg_reset_seen)
  );

endmodule
