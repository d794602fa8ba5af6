--- a/tb/lsdm_tb.sv
+++ b/tb/lsdm_tb.sv
@@ -66,6 +66,9 @@
   localparam logic [31:0] PARITY_COMP    = 32'h0000_0004;
   localparam logic [31:0] PARITY_INTV    = 32'h0000_0008;
 
+  // Release 1.1
+  localparam logic [15:0] ADDR_PARITY_SOURCE = 16'h0005;
+
   localparam int FEED_OFF     = 0;
   localparam int FEED_FULL    = 1;
   localparam int FEED_RANDOM  = 2;
@@ -1018,13 +1021,14 @@
 
   task automatic check_register_map();
     logic [15:0] unmapped [10];
-    unmapped = '{16'h0005, 16'h0007, 16'h0FFF, 16'h1200, 16'h13FF, 16'h1FFF, 16'h2100, 16'h2FFF, 16'h4001, 16'hFFFF};
+    unmapped = '{16'h0006, 16'h0007, 16'h0FFF, 16'h1200, 16'h13FF, 16'h1FFF, 16'h2100, 16'h2FFF, 16'h4001, 16'hFFFF};
 
     expect_read(ADDR_CTRL, 0, "CTRL after reset");
     expect_read(ADDR_STATUS, 0, "STATUS after reset");
     expect_read(ADDR_FLAGS, 0, "FLAGS after reset");
     expect_read(ADDR_READ_PART, 0, "READ_PART after reset");
     expect_read(ADDR_INFO, INFO_VALUE, "INFO");
+    expect_read(ADDR_PARITY_SOURCE, 0, "PARITY_SOURCE after reset");
 
     // Unmapped reads
     foreach (unmapped[i]) begin
@@ -1033,8 +1037,11 @@
     expect_flags(0, "unmapped reads");
 
     // Unmapped and read-only writes, FLAGS write-one-to-clear
-    reg_write_word(16'h0005, random_word());
-    expect_flags(UNMAPPED, "a write to 0005");
+    reg_write_word(ADDR_PARITY_SOURCE, random_word());
+    expect_flags(0, "a write to PARITY_SOURCE");
+    expect_read(ADDR_PARITY_SOURCE, 0, "PARITY_SOURCE after a write to it");
+    reg_write_word(16'h0006, random_word());
+    expect_flags(UNMAPPED, "a write to 0006");
     clear_flags(0);
     expect_flags(UNMAPPED, "a FLAGS write of zero");
     clear_flags(FLAGS_ALL & ~UNMAPPED);
@@ -1589,7 +1596,7 @@
     reg_write_word(ADDR_CTRL, 32'h4);
     interval_write_expect(1, random_word() & INTERVAL_MASK, 0, "an interval write between the words of a row");
     check_row(random_range(0, PARTITIONS - 1), row_b, "a table read between the words of a row");
-    reg_write_word(16'h0005, random_word());
+    reg_write_word(16'h0006, random_word());
     expect_flags(UNMAPPED, "an unmapped write between the words of a row");
     clear_flags(UNMAPPED);
     high = random_high();
@@ -2197,6 +2204,121 @@
     expect_flags(0, "the clears beside a pulse");
   endtask
 
+  // PARITY_SOURCE: the bit of each partition and table, its clears beside a
+  // pulse, the clearing order of the interface, both resets and its address
+  task automatic expect_sources(input logic [31:0] sources, input logic [31:0] flags, input string what);
+    expect_read(ADDR_PARITY_SOURCE, sources, {"PARITY_SOURCE after ", what});
+    expect_flags(flags, what);
+  endtask
+
+  // FLAGS parity bits first, then the sources read written back
+  task automatic clear_in_order(input string what);
+    logic [31:0] sources;
+    clear_flags(PARITY_COMP | PARITY_INTV);
+    reg_read_word(ADDR_PARITY_SOURCE, sources);
+    reg_write_word(ADDR_PARITY_SOURCE, sources);
+    expect_sources(0, 0, {what, " and the clears"});
+  endtask
+
+  task automatic test_parity_source();
+    int          block;
+    int          row;
+    int          copy;
+    int          bit_index;
+    int          step;
+    logic [31:0] value;
+    logic [31:0] source_bit;
+    start_run(40.0);
+    check_register_map();
+    load_case("smallk");
+    apply_setup();
+
+    // Composition, one partition at a time
+    for (int partition = 0; partition < PARTITIONS; partition++) begin
+      block = CONTEXTS * partition + random_range(0, CONTEXTS - 1);
+      row = block_row[block];
+      copy = random_chance(50) ? lsdm_fault_pkg::COPY_COMP_LOW : lsdm_fault_pkg::COPY_COMP_HIGH;
+      bit_index = (copy == lsdm_fault_pkg::COPY_COMP_LOW) ? random_range(27, 31) : random_range(29, 31);
+      flip_stored_bit(partition, copy, row, bit_index, 1);
+      begin_case(stream_count, FEED_FULL, READY_HIGH);
+      finish_case();
+      expect_sources(32'h1 << partition, PARITY_COMP, $sformatf("a composition error in partition %0d", partition));
+      clear_in_order($sformatf("a composition error in partition %0d", partition));
+    end
+
+    // Interval, one partition at a time
+    for (int partition = 0; partition < PARTITIONS; partition++) begin
+      begin_case(stream_count, FEED_FULL, READY_HIGH);
+      interval_error_soon(partition, "an interval error");
+      expect_sources(32'h100 << partition, PARITY_INTV, $sformatf("an interval error in partition %0d", partition));
+      clear_in_order($sformatf("an interval error in partition %0d", partition));
+      finish_case();
+    end
+
+    // Clears beside a pulse, FLAGS as the reference
+    for (int partition = 0; partition < 2; partition++) begin
+      source_bit = 32'h100 << partition;
+      for (int offset = -1; offset <= 1; offset++) begin
+        begin_case(stream_count, FEED_FULL, READY_HIGH);
+        clear_beside_pulse(partition, ADDR_FLAGS, PARITY_INTV, offset, value);
+        if (value !== ((offset >= 0) ? PARITY_INTV : 32'h0)) begin
+          fail($sformatf("FLAGS after a clear %0d edges before a pulse of partition %0d: %h", offset, partition, value));
+        end
+        expect_read(ADDR_PARITY_SOURCE, source_bit, "PARITY_SOURCE beside a FLAGS clear");
+        clear_in_order("a FLAGS clear beside a pulse");
+        clear_beside_pulse(partition, ADDR_PARITY_SOURCE, source_bit, offset, value);
+        if (value !== ((offset >= 0) ? source_bit : 32'h0)) begin
+          fail($sformatf("PARITY_SOURCE after a clear %0d edges before a pulse of partition %0d: %h", offset, partition, value));
+        end
+        expect_flags(PARITY_INTV, "a PARITY_SOURCE clear beside a pulse");
+        clear_in_order("a PARITY_SOURCE clear beside a pulse");
+        finish_case();
+      end
+    end
+
+    // Two errors and two clears in the order of the review case: FLAGS
+    // reads clear while PARITY_SOURCE still holds the second error
+    begin_case(stream_count, FEED_FULL, READY_HIGH);
+    interval_error_soon(3, "the first error");
+    expect_sources(32'h0800, PARITY_INTV, "the first error");
+    interval_error_soon(5, "the second error");
+    reg_write_word(ADDR_PARITY_SOURCE, 32'h0800);
+    clear_flags(PARITY_INTV);
+    expect_sources(32'h2000, 0, "clears of PARITY_SOURCE, then FLAGS");
+    clear_in_order("the review case");
+    finish_case();
+
+    // The same errors with the clearing order of the interface: the second
+    // error stays visible in FLAGS
+    begin_case(stream_count, FEED_FULL, READY_HIGH);
+    interval_error_soon(3, "the first error");
+    expect_sources(32'h0800, PARITY_INTV, "the first error");
+    clear_flags(PARITY_INTV);
+    interval_error_soon(5, "the second error");
+    reg_read_word(ADDR_PARITY_SOURCE, value);
+    if (value !== 32'h2800) fail($sformatf("PARITY_SOURCE read between the clears: %h, expected 00002800", value));
+    reg_write_word(ADDR_PARITY_SOURCE, value);
+    expect_sources(0, PARITY_INTV, "clears in the order of the interface");
+    clear_in_order("the interface order");
+
+    // Address decode with sources set
+    interval_error_soon(6, "an error before the decode checks");
+    finish_case();
+    reg_write_word(ADDR_PARITY_SOURCE, 32'hFFFF_0000 | ~32'h4000);
+    expect_sources(32'h4000, PARITY_INTV, "a write of the other bits");
+    reg_write_word(16'h0006, 32'hFFFF_FFFF);
+    expect_sources(32'h4000, PARITY_INTV | UNMAPPED, "a write to 0006");
+    expect_read(16'h0006, 0, "a read of 0006");
+    clear_flags(UNMAPPED);
+
+    // A reg_clk reset alone keeps it, a dsp_clk reset clears it
+    reset_pulse(0, 1, MIN_RESET_NS);
+    expect_sources(32'h4000, PARITY_INTV, "a reg_clk reset");
+    reset_pulse(1, 0, MIN_RESET_NS);
+    after_dsp_reset();
+    expect_sources(0, 0, "a dsp_clk reset");
+  endtask
+
   // ==========================================================================
   // Main
   // ==========================================================================
@@ -2306,6 +2428,7 @@
       "backpressure": test_backpressure();
       "reset_window": test_reset_window();
       "parity":       test_parity();
+      "parity_source": test_parity_source();
       default:        fatal($sformatf("unknown test %s", test_name));
     endcase
     end_run();
--- a/tb/run_bench.sh
+++ b/tb/run_bench.sh
@@ -34,6 +34,7 @@
   "+test=backpressure +seed=12"
   "+test=reset_window +seed=13"
   "+test=parity +seed=14"
+  "+test=parity_source +seed=15"
 )
 
 # Sources. The bench's own model of the 256x32 SRAM takes the place of the
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -191,3 +191,34 @@
 event keep the flag set (interface, section 2.4), is run at the same offsets
 as the reference, so a wrong depth above shows as a failure of ``FLAGS``
 before it can mislead the register under test.
+
+5.2 Parity source register
+--------------------------
+
+The run ``parity_source`` of release 1.1 checks ``PARITY_SOURCE`` with the
+same flips. The checks are listed below.
+
+=============================  ================================================
+Check                          Expected
+=============================  ================================================
+A composition flip in each     bit p alone and ``FLAGS`` bit 2 alone, one case
+partition p                    run each
+An interval flip in each       bit 8 + p alone and ``FLAGS`` bit 3 alone
+partition p
+Clear beside a pulse           as in section 5.1, in partitions 0 and 1, with
+                               ``FLAGS`` at the same offsets
+Clears of the review case      errors in partitions 3 and 5, then
+                               ``PARITY_SOURCE`` and ``FLAGS`` cleared in that
+                               order: ``FLAGS`` reads 0, ``PARITY_SOURCE``
+                               0x2000
+Clears in the interface order  the second error arrives between the two
+                               clears and stays set in ``FLAGS``
+Writes to 0x0005 and 0x0006    0x0005 clears only the bits written and sets no
+                               flag, 0x0006 sets ``unmapped`` and reads 0
+``reg_clk`` reset alone        ``PARITY_SOURCE`` kept
+``dsp_clk`` reset alone        ``PARITY_SOURCE`` cleared
+=============================  ================================================
+
+The two errors of the clearing cases are interval errors, because a step
+read can be placed on a chosen cycle and a lookup cannot. The register logic
+is the same for both tables.
