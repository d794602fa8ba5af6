// ----------------------------------------------------------------------------
// fakeram7_256x32.sv    256x32 SRAM model with the bench's bit flip
// ----------------------------------------------------------------------------

// Behaves as rtl/macros/fakeram7_256x32.sv. The bench can flip one stored
// bit through lsdm_fault_pkg and see when the word is read. The package is
// imported inside the module, since the sign-off keeps the port list alone
// as a black box and its reader takes no import there.
module fakeram7_256x32 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);

  import lsdm_fault_pkg::*;

  logic [31:0] memory [0:255];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

  // ==========================================================================
  // Bit flip
  // ==========================================================================

  int  partition;
  int  copy;
  int  flips_taken = 0;
  bit  flip_here   = 1'b0;
  bit  restore_due = 1'b0;
  bit  restore     = 1'b0;
  int  address;
  int  bit_index;

  initial begin
    partition = place_partition($sformatf("%m"));
    copy      = place_copy($sformatf("%m"));
  end

  // Reads seen on the rising edge, as the macro samples them
  always @(posedge clk) begin
    if (ce_in && !we_in) begin
      if (flip_here && int'(addr_in) == address) begin
        flip_reads     = flip_reads + 1;
        flip_read_time = $realtime;
        if (restore_due) restore = 1'b1;
      end
      if (copy == COPY_INTERVAL && partition >= 0 && addr_in == 8'd0) begin
        group_starts[partition]     = group_starts[partition] + 1;
        group_start_time[partition] = $realtime;
      end
    end
  end

  // The stored word changes between rising edges, so no read or write of the
  // same edge races with it. A one-time flip is undone after its first read.
  always @(negedge clk) begin
    if (restore) begin
      memory[address][bit_index] <= !memory[address][bit_index];
      restore     = 1'b0;
      restore_due = 1'b0;
    end
    if (flips_taken != flip_serial) begin
      flips_taken = flip_serial;
      flip_here = flip_partition == partition && flip_copy == copy;
      if (flip_here) begin
        address     = flip_address;
        bit_index   = flip_bit;
        restore_due = flip_once;
        restore     = 1'b0;
        memory[address][bit_index] <= !memory[address][bit_index];
      end
    end
  end

endmodule
