--- a/rtl/lsdm_control.sv
+++ b/rtl/lsdm_control.sv
@@ -43,6 +43,9 @@
   localparam int INFLIGHT_BITS = 4;
   localparam int FLAG_COUNT    = 5;
 
+  // Register added in release 1.1, beside FLAGS
+  localparam logic [15:0] ADDR_PARITY_SRC = 16'h0005;
+
   // ==========================================================================
   // Request crossing
   // ==========================================================================
@@ -80,6 +83,7 @@
   logic       is_flags;
   logic       is_read_part;
   logic       is_info;
+  logic       is_parity_source;
   logic       is_comp;
   logic       is_interval;
   logic       comp_high;
@@ -91,6 +95,7 @@
   assign is_flags     = hold_addr == ADDR_FLAGS;
   assign is_read_part = hold_addr == ADDR_READ_PART;
   assign is_info      = hold_addr == ADDR_INFO;
+  assign is_parity_source = hold_addr == ADDR_PARITY_SRC;
   assign is_comp      = hold_addr[15:9] == ADDR_COMP_BASE[15:9];
   assign is_interval  = hold_addr[15:8] == ADDR_INTV_BASE[15:8];
   assign comp_high    = hold_addr[0];
@@ -167,7 +172,7 @@
 
   assign table_write    = hold_write && ((is_comp && comp_high) || is_interval) && !refuse_in_use && !refuse_invalid;
   assign table_read     = !hold_write && (is_comp || is_interval);
-  assign write_unmapped = hold_write && !(is_ctrl || is_flags || is_read_part || is_comp || is_interval);
+  assign write_unmapped = hold_write && !(is_ctrl || is_flags || is_parity_source || is_read_part || is_comp || is_interval);
 
   for (genvar p = 0; p < PARTITIONS; p++) begin : g_read_select
     assign read_select[p] = read_part == 3'(p);
@@ -304,6 +309,31 @@
     end
   end
 
+  // Parity source: one sticky bit for each partition and table, cleared by
+  // writing 1 (a set in the same cycle wins). Bits 7:0 take each
+  // partition's composition parity pulse, bits 15:8 its interval pulse.
+  logic [15:0] parity_source;
+  logic [15:0] parity_source_set;
+  logic [15:0] parity_source_clear;
+
+  always_comb begin
+    parity_source_set = '0;
+    for (int p = 0; p < PARTITIONS; p++) begin
+      parity_source_set[p]     = cfg_parity[p][0];
+      parity_source_set[8 + p] = cfg_parity[p][1];
+    end
+  end
+
+  assign parity_source_clear = (register_write && is_parity_source) ? hold_wdata[15:0] : '0;
+
+  always_ff @(posedge dsp_clk) begin
+    if (reset) begin
+      parity_source <= '0;
+    end else begin
+      parity_source <= (parity_source & ~parity_source_clear) | parity_source_set;
+    end
+  end
+
   // A block counts from the cycle after the splitter samples its mode until
   // the cycle after its partition reports the lookup.
   for (genvar m = 0; m < 4; m++) begin : g_inflight
@@ -340,6 +370,9 @@
     if (is_flags) begin
       register_value[FLAG_COUNT-1:0] = flags;
     end
+    if (is_parity_source) begin
+      register_value[15:0] = parity_source;
+    end
     if (is_read_part) begin
       register_value[2:0] = read_part;
     end
