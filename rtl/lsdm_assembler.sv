// ----------------------------------------------------------------------------
// lsdm_assembler.sv    Frame assembler and output credits
// ----------------------------------------------------------------------------

module lsdm_assembler
  import lsdm_pkg::*;
(
  input  logic                  dsp_clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // Output words from the spine
  input  logic                  north_valid,
  input  logic [63:0]           north_data,
  input  logic                  south_valid,
  input  logic [63:0]           south_data,

  // Output credits toward the spine
  output logic [PARTITIONS-1:0] credit,

  // Mapper
  output logic [63:0]           map_data,
  output logic                  map_valid,
  input  logic                  map_ready
);

  // A slot is taken when a credit is issued and freed when its word enters
  // map_data. A slot is busy for 5 cycles plus the partition's delay from
  // amp_credit to amp_valid (5 cycles), so 10 slots give one word a cycle.
  // The count must not exceed this round trip: surplus credits would wait
  // inside the partition, and the next partition's words, whose credits go
  // out right after, could then overtake them.
  localparam int PARTITION_DELAY = 5;
  localparam int SLOTS           = PARTITION_DELAY + 5;
  localparam int SLOT_BITS       = 4;
  localparam int GROUP_BITS      = $clog2(GROUP_WORDS);

  // ==========================================================================
  // Input register
  // ==========================================================================

  logic        arrive;
  logic        input_clk;
  logic        input_valid;
  logic [63:0] input_data;

  assign arrive = north_valid || south_valid;

  lsdm_clock_gate u_input_gate (
    .clk         (dsp_clk),
    .enable      (arrive),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data <= north_valid ? north_data : south_data;
  end

  always_ff @(posedge dsp_clk) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= arrive;
    end
  end

  // ==========================================================================
  // Word queue
  // ==========================================================================

  logic [63:0]          queue_word [SLOTS];
  logic [SLOT_BITS-1:0] write_index;
  logic [SLOT_BITS-1:0] read_index;
  logic [SLOT_BITS-1:0] queue_count;
  logic                 queue_empty;
  logic                 load;
  logic                 advance;
  logic                 push;
  logic                 pop;

  // The entry at the write index takes every arriving word. The index moves
  // on only if the word is kept, which leaves map_ready out of the enables.
  for (genvar i = 0; i < SLOTS; i++) begin : g_queue
    logic        word_clk;
    logic [63:0] word;

    lsdm_clock_gate u_gate (
      .clk         (dsp_clk),
      .enable      (input_valid && write_index == SLOT_BITS'(i)),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= input_data;
    end

    assign queue_word[i] = word;
  end

  assign queue_empty = queue_count == '0;
  assign load        = !map_valid || map_ready;
  assign advance     = load && (!queue_empty || input_valid);
  assign push        = input_valid && !(load && queue_empty);
  assign pop         = load && !queue_empty;

  always_ff @(posedge dsp_clk) begin
    if (reset) begin
      write_index <= '0;
      read_index  <= '0;
      queue_count <= '0;
    end else begin
      if (push) begin
        write_index <= write_index == SLOT_BITS'(SLOTS - 1) ? '0 : write_index + 1'b1;
      end
      if (pop) begin
        read_index <= read_index == SLOT_BITS'(SLOTS - 1) ? '0 : read_index + 1'b1;
      end
      if (push && !pop) begin
        queue_count <= queue_count + 1'b1;
      end else if (pop && !push) begin
        queue_count <= queue_count - 1'b1;
      end
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  always_ff @(posedge dsp_clk) begin
    if (reset) begin
      map_valid <= 1'b0;
    end else if (load) begin
      map_valid <= !queue_empty || input_valid;
    end
  end

  logic [63:0] queue_head;

  always_comb begin
    queue_head = '0;
    for (int i = 0; i < SLOTS; i++) begin
      queue_head = queue_head | (queue_word[i] & {64{read_index == SLOT_BITS'(i)}});
    end
  end

  always_ff @(posedge dsp_clk) begin
    if (advance) begin
      map_data <= queue_empty ? input_data : queue_head;
    end
  end

  // ==========================================================================
  // Output credits
  // ==========================================================================

  logic [SLOT_BITS-1:0]  available;
  logic                  issue;
  logic [2:0]            issue_partition;
  logic [GROUP_BITS-1:0] issue_count;

  assign issue = available != '0;

  always_ff @(posedge dsp_clk) begin
    if (reset) begin
      available <= SLOT_BITS'(SLOTS);
    end else if (issue && !advance) begin
      available <= available - 1'b1;
    end else if (advance && !issue) begin
      available <= available + 1'b1;
    end
  end

  // Partitions take their credits in turn, GROUP_WORDS each. The next
  // partition's credits go out as soon as the current one has all of its
  // own, so its words follow with no gap.
  always_ff @(posedge dsp_clk) begin
    if (reset) begin
      issue_partition <= '0;
      issue_count     <= '0;
    end else if (issue) begin
      if (issue_count == GROUP_BITS'(GROUP_WORDS - 1)) begin
        issue_count     <= '0;
        issue_partition <= issue_partition + 1'b1;
      end else begin
        issue_count <= issue_count + 1'b1;
      end
    end
  end

  always_ff @(posedge dsp_clk) begin
    if (reset) begin
      credit <= '0;
    end else begin
      for (int p = 0; p < PARTITIONS; p++) begin
        credit[p] <= issue && issue_partition == 3'(p);
      end
    end
  end

endmodule
