// ----------------------------------------------------------------------------
// lsdm_pkg.sv    Shared sizes, table formats and register map
// ----------------------------------------------------------------------------

// Lanes of a partition: 3 for releases 1.0 and 1.1, 4 for the derivative
`ifndef LSDM_LANES
`define LSDM_LANES 3
`endif

package lsdm_pkg;

  // Sizes
  localparam int LANES              = `LSDM_LANES;
  localparam int CONTEXTS           = 4 * LANES;
  localparam int CONTEXT_BITS       = 4;
  localparam int PARTITIONS         = 8;
  localparam int CODEWORD_LENGTH    = 256;
  localparam int WORDS_PER_CODEWORD = 8;
  localparam int GROUP_WORDS        = CONTEXTS * WORDS_PER_CODEWORD;
  localparam int BIT_STORE_WORDS    = 10;
  localparam int INPUT_BUFFER_WORDS = 8;

  // Arithmetic coding
  localparam int WIDTH       = 20;
  localparam int RECIP_BITS  = 31;
  localparam int RECIP_SHIFT = 30;
  localparam int COUNT_BITS  = 9;

  // Scan chains. The block keeps its 100 scan ports at four lanes, and the
  // partition gives one of its chains to the top, so that every top chain
  // keeps room for ECO flops.
  localparam int PART_SCAN_CHAINS = (LANES > 3) ? 11 : 12;
  localparam int TOP_SCAN_CHAINS  = (LANES > 3) ? 12 : 4;
  localparam int SCAN_CHAINS      = PARTITIONS * PART_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // Composition entry, low word
  localparam int COUNT0_LSB = 0;
  localparam int COUNT1_LSB = 9;
  localparam int COUNT2_LSB = 18;

  // Composition entry, high word
  localparam int K_LSB  = 0;
  localparam int R0_LSB = 9;

  // Register map
  localparam logic [15:0] ADDR_CTRL       = 16'h0000;
  localparam logic [15:0] ADDR_STATUS     = 16'h0001;
  localparam logic [15:0] ADDR_FLAGS      = 16'h0002;
  localparam logic [15:0] ADDR_READ_PART  = 16'h0003;
  localparam logic [15:0] ADDR_INFO       = 16'h0004;
  localparam logic [15:0] ADDR_COMP_BASE  = 16'h1000;
  localparam logic [15:0] ADDR_INTV_BASE  = 16'h2000;

  // Flag bits
  localparam int FLAG_REFUSED_IN_USE  = 0;
  localparam int FLAG_REFUSED_INVALID = 1;
  localparam int FLAG_PARITY_COMP     = 2;
  localparam int FLAG_PARITY_INTERVAL = 3;
  localparam int FLAG_UNMAPPED        = 4;

endpackage
