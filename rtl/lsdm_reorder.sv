// ----------------------------------------------------------------------------
// lsdm_reorder.sv    Double-buffered reorder store and output
// ----------------------------------------------------------------------------

module lsdm_reorder
  import lsdm_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        write_valid,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        write_last,
  input  logic        group_start,
  input  logic        credit,
  output logic        bank_ready,
  output logic        amp_valid,
  output logic [63:0] amp_data,
  output logic        busy
);

  localparam int UNREAD_BITS = $clog2(GROUP_WORDS + 1);

  // ==========================================================================
  // Swap
  // ==========================================================================

  // The banks swap in the cycle after the last word of a group is written.
  // Under output back-pressure the swap waits until the read bank is empty.
  logic                    read_bank;
  logic [UNREAD_BITS-1:0]  unread;
  logic [6:0]              next_read;
  logic [3:0]              credits;
  logic [1:0]              open_groups;
  logic                    swap_pending;
  logic                    swap;
  logic                    issue;

  assign swap  = (swap_pending || (write_valid && write_last)) && (unread == '0);
  assign issue = (credits != 4'd0) && (unread != '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      read_bank    <= 1'b0;
      unread       <= '0;
      next_read    <= 7'd0;
      credits      <= 4'd0;
      open_groups  <= 2'd0;
      swap_pending <= 1'b0;
    end else begin
      if (swap) begin
        read_bank <= !read_bank;
        unread    <= UNREAD_BITS'(GROUP_WORDS);
        next_read <= 7'd0;
      end else if (issue) begin
        unread    <= unread - 1'b1;
        next_read <= next_read + 7'd1;
      end
      credits      <= credits + {3'b000, credit} - {3'b000, issue};
      open_groups  <= open_groups + {1'b0, group_start} - {1'b0, swap};
      swap_pending <= (swap_pending || (write_valid && write_last)) && !swap;
    end
  end

  // A new group writes the bank that is free once the groups before it have
  // swapped
  assign bank_ready = (open_groups == 2'd0) || ((open_groups == 2'd1) && (unread == '0));

  // ==========================================================================
  // Read pipeline
  // ==========================================================================

  // Read address register
  logic        read_valid;
  logic [6:0]  read_address;
  logic        read_address_bank;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_address      <= next_read;
      read_address_bank <= read_bank;
    end
  end

  // Read data
  logic data_valid;
  logic data_bank;

  always_ff @(posedge clk) begin
    if (reset) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      data_bank <= read_address_bank;
    end
  end

  // ==========================================================================
  // Banks
  // ==========================================================================

  logic [1:0][63:0] bank_read_data;
  logic [1:0]       bank_write;
  logic [1:0]       bank_read;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign bank_write[b] = write_valid && (read_bank != 1'(b));
    assign bank_read[b]  = read_valid && (read_address_bank == 1'(b));

    lsdm_sram_128x64 u_bank (
      .clk        (clk),
      .enable     (bank_write[b] || bank_read[b]),
      .write      (bank_write[b]),
      .address    (bank_write[b] ? write_address : read_address),
      .write_data (write_data),
      .read_data  (bank_read_data[b])
    );
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      amp_valid <= 1'b0;
    end else begin
      amp_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid) begin
      amp_data <= bank_read_data[data_bank];
    end
  end

  assign busy = (open_groups != 2'd0) || (unread != '0) || read_valid || data_valid || amp_valid;

endmodule
